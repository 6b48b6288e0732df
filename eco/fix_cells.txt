# ----------------------------------------------------------------------------
# fix_cells.txt : cells that the rounding fix of release 1.6 needs, by function
# ----------------------------------------------------------------------------
# Each lane's round register takes the OR of its old input and a negative
# word at a shift past 48. The flops give their values inverted (QN), so the
# sign comes through an inverter and shift_below[48] from an OAI21, into an
# AO22 whose second product is the old input on both pins
# (eco/metal_fix.tcl). Each line gives the function, the count, the
# instances whose centre the cells must be near, and their role.
INV   1  u_core.g_lane*0*.u_lane.shifted_up*   sign of the word in lane 0
OAI21 1  u_core.g_lane*0*.u_lane.shifted_up*   shift past 48 in lane 0
AO22  1  u_core.g_lane*0*.u_lane.shifted_up*   old round-up input or the new term in lane 0
INV   1  u_core.g_lane*1*.u_lane.shifted_up*   sign of the word in lane 1
OAI21 1  u_core.g_lane*1*.u_lane.shifted_up*   shift past 48 in lane 1
AO22  1  u_core.g_lane*1*.u_lane.shifted_up*   old round-up input or the new term in lane 1
INV   1  u_core.g_lane*2*.u_lane.shifted_up*   sign of the word in lane 2
OAI21 1  u_core.g_lane*2*.u_lane.shifted_up*   shift past 48 in lane 2
AO22  1  u_core.g_lane*2*.u_lane.shifted_up*   old round-up input or the new term in lane 2
INV   1  u_core.g_lane*3*.u_lane.shifted_up*   sign of the word in lane 3
OAI21 1  u_core.g_lane*3*.u_lane.shifted_up*   shift past 48 in lane 3
AO22  1  u_core.g_lane*3*.u_lane.shifted_up*   old round-up input or the new term in lane 3
INV   1  u_core.g_lane*4*.u_lane.shifted_up*   sign of the word in lane 4
OAI21 1  u_core.g_lane*4*.u_lane.shifted_up*   shift past 48 in lane 4
AO22  1  u_core.g_lane*4*.u_lane.shifted_up*   old round-up input or the new term in lane 4
INV   1  u_core.g_lane*5*.u_lane.shifted_up*   sign of the word in lane 5
OAI21 1  u_core.g_lane*5*.u_lane.shifted_up*   shift past 48 in lane 5
AO22  1  u_core.g_lane*5*.u_lane.shifted_up*   old round-up input or the new term in lane 5
INV   1  u_core.g_lane*6*.u_lane.shifted_up*   sign of the word in lane 6
OAI21 1  u_core.g_lane*6*.u_lane.shifted_up*   shift past 48 in lane 6
AO22  1  u_core.g_lane*6*.u_lane.shifted_up*   old round-up input or the new term in lane 6
INV   1  u_core.g_lane*7*.u_lane.shifted_up*   sign of the word in lane 7
OAI21 1  u_core.g_lane*7*.u_lane.shifted_up*   shift past 48 in lane 7
AO22  1  u_core.g_lane*7*.u_lane.shifted_up*   old round-up input or the new term in lane 7
