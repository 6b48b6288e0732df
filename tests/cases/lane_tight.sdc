# ----------------------------------------------------------------------------
# lane_tight.sdc : project constraints with 400 ps more setup uncertainty
# ----------------------------------------------------------------------------
source constraints/kanjira_doa.sdc

# Every register path of clk loses 400 ps, so the lane slacks turn negative.
set_clock_uncertainty -setup 430 [get_clocks clk]
