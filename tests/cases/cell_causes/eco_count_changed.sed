# log 5_4_eco.log
s/^eco: \(-*[0-9]*\) cells added, /eco: \11 cells added, /
