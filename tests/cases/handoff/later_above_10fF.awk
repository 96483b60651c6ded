# wgt_tready's clock-to-output tables made 30 ps later from 23.04 fF up, leaving them unchanged
# between the index points on either side of 10 fF
/^ *pin\("/ { pin = ($0 ~ /pin\("wgt_tready"\)/) }
/^ *(cell_rise|cell_fall)\(/ { delay = pin }
/^ *(rise_transition|fall_transition)\(/ { delay = 0 }
delay && /^ *index_1\("/ {
    match($0, /"[^"]*"/)
    split(substr($0, RSTART + 1, RLENGTH - 2), loads, ",")
}
delay && /^ *values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
        shift = (loads[i] + 0 > 23.0) ? 30 : 0
        text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + shift)
    }
    sub(/"[^"]*"/, "\"" text "\"")
    delay = 0
}
{ print }
