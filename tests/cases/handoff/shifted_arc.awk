# wgt_tready's clock-to-output arc made 30 ps faster in every delay table, as a model written
# without the derates would read
/^ *pin\("/ { pin = ($0 ~ /pin\("wgt_tready"\)/) }
/^ *(cell_rise|cell_fall)\(/ { delay = pin }
/^ *(rise_transition|fall_transition)\(/ { delay = 0 }
delay && /^ *values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    text = ""
    for (i = 1; i <= count; i++) {
        text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] - 30)
    }
    sub(/"[^"]*"/, "\"" text "\"")
    delay = 0
}
{ print }
