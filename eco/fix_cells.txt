# ----------------------------------------------------------------------------
# fix_cells.txt : cells that the rounding fix of release 1.6 needs, by function
# ----------------------------------------------------------------------------
# Each lane's round register takes the OR of its old input and a negative
# word at a shift past 48. The flops give their values inverted (QN), so the
# term is built as NOR2(sign, high 5) and NAND2(high 6, low 0) into an AO22
# whose second product is the old input on both pins (eco/metal_fix.tcl).
# Each line gives the function, the count, the instances whose centre the
# cells must be near, and their role.
NOR2  1  u_core.g_lane*0*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 0
NAND2 1  u_core.g_lane*0*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 0
AO22  1  u_core.g_lane*0*.u_lane.shifted_up*   old round-up input or the new term in lane 0
NOR2  1  u_core.g_lane*1*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 1
NAND2 1  u_core.g_lane*1*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 1
AO22  1  u_core.g_lane*1*.u_lane.shifted_up*   old round-up input or the new term in lane 1
NOR2  1  u_core.g_lane*2*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 2
NAND2 1  u_core.g_lane*2*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 2
AO22  1  u_core.g_lane*2*.u_lane.shifted_up*   old round-up input or the new term in lane 2
NOR2  1  u_core.g_lane*3*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 3
NAND2 1  u_core.g_lane*3*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 3
AO22  1  u_core.g_lane*3*.u_lane.shifted_up*   old round-up input or the new term in lane 3
NOR2  1  u_core.g_lane*4*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 4
NAND2 1  u_core.g_lane*4*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 4
AO22  1  u_core.g_lane*4*.u_lane.shifted_up*   old round-up input or the new term in lane 4
NOR2  1  u_core.g_lane*5*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 5
NAND2 1  u_core.g_lane*5*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 5
AO22  1  u_core.g_lane*5*.u_lane.shifted_up*   old round-up input or the new term in lane 5
NOR2  1  u_core.g_lane*6*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 6
NAND2 1  u_core.g_lane*6*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 6
AO22  1  u_core.g_lane*6*.u_lane.shifted_up*   old round-up input or the new term in lane 6
NOR2  1  u_core.g_lane*7*.u_lane.shifted_up*   negative word, shift of 48 or more in lane 7
NAND2 1  u_core.g_lane*7*.u_lane.shifted_up*   shift of 56 or more, or low bits set, in lane 7
AO22  1  u_core.g_lane*7*.u_lane.shifted_up*   old round-up input or the new term in lane 7
