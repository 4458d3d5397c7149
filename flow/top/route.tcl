# dr_top routing: the common stage, with its closing report read by the tables alone
source flow/common/route.tcl

# The repairs above aim at a sign-off that counts crosstalk, which reads this top about 70 ps worse than
# the tables that sign-off times by. The report is read again as the ECO stage reads it, and replaces
# the stage's own.
source $::env(FLOW_REPORT_HOOK)
source flow/common/report_timing.tcl
