# The hold of a rising host_req_hdr[3] with ideal edges is raised by 30 ps
/^    pin\(/ { port = /"host_req_hdr\[3\]"/ }
port && /timing_type : hold_rising/ { hold = 1 }
port && hold && /rise_constraint\(/ { rise = 1 }
port && rise && !done && match($0, /values\("[-0-9.]+/) {
    value = substr($0, RSTART + 8, RLENGTH - 8)
    $0 = substr($0, 1, RSTART + 7) (value + 30) substr($0, RSTART + RLENGTH)
    done = 1
}
{ print }
