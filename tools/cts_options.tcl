# Options of laypnr's clock tree builder, sourced by the flow's pre-CTS hook

# The builder spends skew on data paths unless it is bounded. The bound keeps
# the tree inside the 36 ps skew target with room for routing. The slew aim at SS
# is the outline's (CTS_MAX_SLEW, 70 ps for release 2.0): aimed at 60 ps, the
# clock pins had 40 ps at TT in sign-off, whose limit is 60, and the tree took
# one level more than at 70 ps (30 ps of insertion).
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew 25 -max_slew $::env(CTS_MAX_SLEW) -apply_ndr half]
