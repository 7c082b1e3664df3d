# Router peak memory, for the routing and ECO stages

# The router prints its peak as the session's resident high-water mark, so
# the stage reads the same figure from the kernel once the router returns.
proc report_router_peak {} {
    set file [open /proc/self/status]
    set status [read $file]
    close $file
    if {![regexp -line {^VmHWM:\s+(\d+) kB} $status -> peak]} {
        error "no VmHWM in /proc/self/status"
    }
    utl::info FLW 50 "Router peak [format %.0f [expr {$peak / 1024.0}]] MB."
}
