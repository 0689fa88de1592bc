# The hold of a rising host_rsp_ready with ideal edges is raised by 3 ps, a gap at a table that is not listed
/^    pin\(/ { port = /"host_rsp_ready"/ }
port && /timing_type : hold_rising/ { hold = 1 }
port && hold && /rise_constraint\(/ { rise = 1 }
port && rise && !done && match($0, /values\("[-0-9.]+/) {
    value = substr($0, RSTART + 8, RLENGTH - 8)
    $0 = substr($0, 1, RSTART + 7) (value + 3) substr($0, RSTART + RLENGTH)
    done = 1
}
{ print }
