# speed grade: the released 1.125 GHz grade unless GRADE names another
set grade 1125
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
source flow/grades/$grade.tcl
