# Read data patch
# The patch sits between AXI and core registers, whose paths the block's own
# constraints time after the ECO; here it is only kept short.
set_max_delay 200 -from [all_inputs] -to [all_outputs]
