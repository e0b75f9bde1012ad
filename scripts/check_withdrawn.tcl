#!/usr/bin/env tclsh
# ============================================================================
# check_withdrawn.tcl : no withdrawn 256x64 memory in netlist or platform
# ============================================================================

# Every name with 256x64 counts, so a renamed copy of the shape is caught too.
set withdrawn {[A-Za-z0-9_]*256x64\M}

if {[llength $argv] < 2} {
    puts stderr "usage: check_withdrawn.tcl PLATFORM_DIR NETLIST..."
    exit 2
}
set platform [lindex $argv 0]
set netlists [lrange $argv 1 end]

proc read_all {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc files_under {directory} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory $directory *]] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

set findings {}
set errors {}

proc scan_text {path text} {
    global withdrawn findings
    foreach range [regexp -all -inline -indices $withdrawn $text] {
        lassign $range first last
        set line [expr {[regexp -all \n [string range $text 0 $first]] + 1}]
        set name [string range $text $first $last]
        lappend findings "$path:$line: $name"
    }
}

# ---------------------------------------------------------------- netlists
foreach netlist $netlists {
    if {![file isfile $netlist] || [file size $netlist] == 0} {
        lappend errors "netlist missing or empty: $netlist"
        continue
    }
    set text [read_all $netlist]
    if {![regexp {\mmodule\M} $text]} {
        lappend errors "no module in netlist: $netlist"
        continue
    }
    scan_text $netlist $text
}

# ---------------------------------------------------------------- platform copy
if {![file isdirectory $platform]} {
    lappend errors "platform directory missing: $platform"
    set paths {}
} else {
    set paths [files_under $platform]
}

# A broken link is a view that the flow would fail to read, so it is an error.
set kinds {
    LEF     {*.lef}
    Liberty {*.lib *.lib.gz}
    Verilog {*.v *.sv}
    GDS     {*.gds *.gds.gz}
}
dict for {kind patterns} $kinds {
    set count 0
    foreach path $paths {
        foreach pattern $patterns {
            if {[string match $pattern [file tail $path]]} {
                incr count
                break
            }
        }
    }
    dict set counts $kind $count
    if {[file isdirectory $platform] && $count == 0} {
        lappend errors "no $kind file in $platform"
    }
}

foreach path $paths {
    if {[regexp $withdrawn [string range $path [string length $platform] end]]} {
        lappend findings "$path: file name"
    }
    if {![file isfile $path]} {
        lappend errors "unreadable view: $path"
        continue
    }
    scan_text $path [read_all $path]
}

# ---------------------------------------------------------------- verdict
foreach finding $findings {
    puts "withdrawn shape: $finding"
}
foreach error $errors {
    puts "error: $error"
}
set summary [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]
puts "scanned [llength $netlists] netlist(s) and [llength $paths] platform files ($summary)"
if {[llength $findings] || [llength $errors]} {
    puts "FAIL: check_withdrawn"
    exit 1
}
puts "PASS: check_withdrawn"
