# log 5_2_grt.log
s/RSZ-0032\] Inserted \([0-9]*\)[0-9] hold buffers/RSZ-0032] Inserted \11 hold buffers/
