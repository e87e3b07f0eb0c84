# Speed grade: the product's 850 MHz unless SPEED_GRADE names another, as
# make does for the 1.0 GHz grade and its sign-off configuration does. Each
# grade sets the core period and the port budgets at the same shares of it.
# Both modes read the grade from here.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne ""} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  set speed_grade 850mhz
}
set speed_grades {
  850mhz {core_period 1176 rb_budget 765 axi_budget 530 me_budget 470}
  1ghz   {core_period 1000 rb_budget 650 axi_budget 450 me_budget 400}
}
if {![dict exists $speed_grades $speed_grade]} {
  error "speed_grade.sdc: unknown speed grade '$speed_grade' (known: [dict keys $speed_grades])"
}
dict with speed_grades $speed_grade {}
