# Before the top's final database is written: the resistance of M8 and M9,
# and net names apart from instance names
source $::env(TOP_SCRIPTS)/top_power_rc.tcl
source $::env(TOP_SCRIPTS)/top_net_names.tcl
