# Reporting and settings shared by the project checks

set failures 0

# One line a check, counted when it fails
proc check {ok text} {
    puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# A setting from the environment, else its default; an empty one counts as missing
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "setting $name is missing"
}

proc readable {file} {
    if {![file readable $file]} {
        error "cannot read $file"
    }
    return $file
}

# Loads of a driver pin through the timing graph, which also sees loads across hierarchy
proc loaded {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    return $loads
}
