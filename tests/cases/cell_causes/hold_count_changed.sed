# log 5_2_grt.log
s/RSZ-0032\] Inserted \([0-9]*\)[0-9] hold buffers/RSZ-0032] Inserted \11 hold buffers/
s/^\(hold repair: hold cells added by master: .* \)\([0-9]*\)[0-9]$/\1\21/
