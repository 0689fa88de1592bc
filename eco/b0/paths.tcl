# Path classes of revision B0: the grade's, and the enables of the leaf clock gates
source grade/paths.tcl
lappend classes {"queue register into a leaf gate's enable" func {func shift} {registers} {*u_leaf_*}}
