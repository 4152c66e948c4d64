# the bank constraints with a budget on a port that does not exist
source constraints/collector_bank_func.sdc

set_input_delay {*}$outside -max 750 [get_ports dir_ready]
