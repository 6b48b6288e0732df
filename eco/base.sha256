# ----------------------------------------------------------------------------
# base.sha256 : sums of the release 1.5 layout
# ----------------------------------------------------------------------------
# Final DEF and netlist of commit 48911f6 (release 1.5) as make gds THREADS=8
# builds them from a clean clone; the sign-off runs r39 and r40 built these.
0a3ab7e40331f196d3a80d22a8ea8fa59fe9fbebe0831c4eaee9b6a9b5a0c740  6_final.def
d333dfcf5c4e428c0d6b5226b315cb6f0ee3de8bd1e564dd301f9dbb1db21800  6_final.v
