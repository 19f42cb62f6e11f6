# =============================================================================
# session.tcl : timing sessions of the hand-off constraints
# =============================================================================

source flow/common/setup.tcl

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc input_files {name} {
    set files [setting $name]
    foreach file $files {
        if {![file readable $file]} {
            error "$name: $file can't be read"
        }
    }
    return $files
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The standard cells come first, so that their Liberty sets the units.
proc read_views {} {
    foreach lef [input_files HANDOFF_LEFS] {
        read_lef $lef
    }
    foreach lib [input_files HANDOFF_LIBS] {
        read_liberty $lib
    }
}

proc read_netlist {} {
    read_verilog [input_files HANDOFF_NETLIST]
    link_design [setting HANDOFF_TOP]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Queries that match nothing stop the session, and so does any warning of the
# timer while the file is read, but for the messages that HANDOFF_ACCEPTED
# lists by their number.
proc read_strict {file} {
    set failed [catch {with_output_to_variable text { read_constraints $file }} message]
    if {[info exists text]} {
        puts -nonewline $text
    }
    if {$failed} {
        error $message
    }
    set accepted [expr {[info exists ::env(HANDOFF_ACCEPTED)] ? $::env(HANDOFF_ACCEPTED) : {}}]
    set warnings {}
    foreach {line number} [regexp -all -line -inline {^\[WARNING (\S+)\].*$} $text] {
        if {$number ni $accepted} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

# A load that the constraints set after the parasitics is timed wrongly until
# they are read again, so the parasitics are read on both sides of the file.
proc read_timed_constraints {file} {
    set spef [input_files HANDOFF_SPEF]
    read_spef $spef
    read_strict $file
    read_spef $spef
}
