proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

# Any error ends the run with status 1, so that make stops on it.
proc run_census {body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "census: FAIL $message"
        exit 1
    }
    exit 0
}
