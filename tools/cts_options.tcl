# Options of laypnr's clock tree builder, sourced by the flow's pre-CTS hook

# The builder spends skew on data paths unless it is bounded. The bound keeps
# the tree inside the 40 ps target with room for routing. Aimed at 60 ps of
# slew at SS, the clock pins had 40 ps at TT in sign-off, whose limit is 60,
# and the tree took one level more than at 70 ps (30 ps of insertion).
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew 25 -max_slew 70 -apply_ndr half]
