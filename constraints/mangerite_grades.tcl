# Speed grades of the block
# The one place for each grade's pixel clock period, its setup uncertainty
# (3% of the period) and the bound on the paths between the clock domains,
# which stays below the shorter of the pixel and fabric periods. The functional constraints, synthesis and the hand-off
# constraints read them from here by the grade's name, which the build passes
# as GRADE (140 unless named) and sign-off as a mode variable.
set grade_settings {
    140 {px_period 7.14 px_setup_uncertainty 0.2142 crossing_bound 7.0}
    160 {px_period 6.25 px_setup_uncertainty 0.1875 crossing_bound 6.0}
}

if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 140
}
if {![dict exists $grade_settings $grade]} {
    error "no speed grade $grade: the grades are [dict keys $grade_settings]"
}
set px_period [dict get $grade_settings $grade px_period]
set px_setup_uncertainty [dict get $grade_settings $grade px_setup_uncertainty]
set crossing_bound [dict get $grade_settings $grade crossing_bound]
