# Settings of the place-and-route tool's own, sourced by flow/common/open.tcl in every stage.
# Timing, repairs and reports aim at the sign-off timer's reading of the same layout.
set_signoff_aim
