# log 5_4_eco.log
s/^\(eco: [0-9]* hold cells with hold slack beyond their delay by the margin, \)\([0-9]*\) taken out/\1\21 taken out/
