# Scan shift mode

set sdc_mode shift

source constraints/clocks.sdc
source constraints/test.sdc
source constraints/electrical.sdc

source /opt/signoff/sdc.tcl
source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/reset.sdc
source constraints/crossing.sdc

source flow/lib/longlife.tcl
