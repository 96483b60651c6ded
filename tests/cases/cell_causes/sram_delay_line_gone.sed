# log 5_2_grt.log
/^sram pass [0-9]*, [0-9]* delay buffers:/d
