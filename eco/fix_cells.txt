# ----------------------------------------------------------------------------
# fix_cells.txt : cells that the fixes of release 1.3 need, by function
# ----------------------------------------------------------------------------
# Counted by hand from the RTL change, for a spare mix of plain flops with QN
# alone and no MUX2. Each line gives the function, the count, the instances
# whose centre the cells must be near, and their role. An AO32 with one input
# tied high stands in for an AO22.

# Fault records in the snapshot input, one for each bank
DFFHQN    62   u_snapshot_input.bank_id*        record fields and valid bits of both banks
AO22,AO32 62   u_snapshot_input.bank_id*        scan multiplexer of each added flop
AO22,AO32 60   u_snapshot_input.bank_id*        load or hold of each field
INV       61   u_snapshot_input.bank_id*        Q from QN on the hold path, inverted scan enable
AND2       4   u_snapshot_input.claimed*        failed packet waiting in each bank
NOR2       6   u_snapshot_input.claimed*        flags, freed banks, claims kept from a taken bank
AOI21      2   u_snapshot_input.claimed*        valid bits set and cleared
OR2        2   u_snapshot_input.claimed*        full flags towards the core

# Record view at the sequencer
AO22,AO32 60   u_snapshot_input.bank_id*        fault record in place of the bank record

# Coefficient former
XNOR2      7   u_core.u_coefficient.stage_length*   length one above the fit
AND2       6   u_core.u_coefficient.stage_total*    window one below the smallest word
NAND2      3   u_core.u_coefficient.stage_total*    saturation kept from that case
