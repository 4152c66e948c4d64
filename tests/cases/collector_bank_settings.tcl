# the bank settings with a starting utilization off target and routing above M5
source flow/collector_bank.tcl
set utilization 0.60
set max_routing_layer M6
