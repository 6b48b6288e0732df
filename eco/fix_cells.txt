# ----------------------------------------------------------------------------
# fix_cells.txt : cells that the fixes of release 1.3 need, by function
# ----------------------------------------------------------------------------
# Counted by hand from the RTL change, for a spare mix of plain flops with QN
# alone and no MUX2. Each line gives the function, the count, the instances
# whose centre the cells must be near, and their role. An AO32 with one input
# tied high stands in for an AO22.

# Fault record in the snapshot input
DFFHQN    32   u_snapshot_input.bank_id*        fault record fields, its valid bit and bank bit
AO22,AO32 32   u_snapshot_input.bank_id*        scan multiplexer of each added flop
AO22,AO32 28   u_snapshot_input.bank_id*        bank select of the TUSER fields
AO22,AO32 30   u_snapshot_input.bank_id*        load or hold of each field
INV       31   u_snapshot_input.bank_id*        Q from QN on the hold path, inverted scan enable
AND2       6   u_snapshot_input.claimed*        fault slots, freed record, freed bank
OR2        3   u_snapshot_input.claimed*        fault flags, full view
NOR2       4   u_snapshot_input.claimed*        claims and full flags kept from a freed bank
AOI21      2   u_snapshot_input.claimed*        valid bit set and clear

# Record view at the sequencer
AO22,AO32 30   u_core.u_sequencer.ident*        fault record in place of the bank record
AND2       2   u_core.u_sequencer.ident*        fault slot of the current bank

# Coefficient former
XNOR2      7   u_core.u_coefficient.stage_length*   length one above the fit
AND2       6   u_core.u_coefficient.stage_total*    window one below the smallest word
NAND2      3   u_core.u_coefficient.stage_total*    saturation kept from that case
