# log 5_1_cts.log
0,/CTS-0018\]     Created [0-9]* clock buffers/{/CTS-0018\]     Created [0-9]* clock buffers/d}
