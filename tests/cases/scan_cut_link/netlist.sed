# The scan input of the hclk flop u_ingress.space is left open
/^ *SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_ingress\.space\$/,/;$/ s/\.SI([^)]*)/.SI()/
