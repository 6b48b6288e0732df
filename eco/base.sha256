# ----------------------------------------------------------------------------
# base.sha256 : sums of the release 1.2 layout
# ----------------------------------------------------------------------------
# Final DEF and netlist of commit 290f57e (release 1.2) as make gds THREADS=8
# builds them from a clean clone. Clean builds on two machines gave these sums.
5ce9fde384d1af63d34be4d000b799a558d1c0eea58f34d4b713d8cdd3f7a07f  6_final.def
76f82c7b7b91bc33429240a7b791f62016139335095c98d1c81da0ed21e5ea99  6_final.v
