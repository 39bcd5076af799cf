# Cedar-WBM top-level timing for sign-off

# Take func or shift from sign-off
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift"
}
set ::sdc_mode $::env(SIGNOFF_MODE)

source [file join [file dirname [info script]] cedar_wbm_flow.sdc]
