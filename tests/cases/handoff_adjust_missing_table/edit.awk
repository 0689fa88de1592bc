# The fall table of the setup arc of ch0_cpl_valid is left out
/^    pin\(/ { port = /"ch0_cpl_valid"/ }
port && /timing_type : setup_rising/ { setup = 1 }
port && setup && /^        fall_constraint\(/ { skip = 1 }
skip && /^        }$/ { skip = 0; setup = 0; next }
!skip { print }
