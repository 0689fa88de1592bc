# The setup of a falling ch1_cpl_valid with ideal edges is lowered by 30 ps
/^    pin\(/ { port = /"ch1_cpl_valid"/ }
port && /timing_type : setup_rising/ { setup = 1 }
port && setup && /fall_constraint\(/ { fall = 1 }
port && fall && !done && match($0, /values\("[-0-9.]+/) {
    value = substr($0, RSTART + 8, RLENGTH - 8)
    $0 = substr($0, 1, RSTART + 7) (value - 30) substr($0, RSTART + RLENGTH)
    done = 1
}
{ print }
