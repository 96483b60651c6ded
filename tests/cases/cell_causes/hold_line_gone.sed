# log 5_2_grt.log
/RSZ-0032\] Inserted [0-9]* hold buffers/d
/^hold repair: hold cells added by master/d
