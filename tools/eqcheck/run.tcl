# eqcheck of one level's netlist against its RTL, settings from the
# environment (EQUIV_*), run from the project's root
proc setting {name {default ""}} {
    if {[info exists ::env(EQUIV_$name)] && $::env(EQUIV_$name) ne ""} { return $::env(EQUIV_$name) }
    if {$default eq ""} { fail "EQUIV_$name is not set" }
    return $default
}

proc fail {message} {
    puts "equivalence FAIL: $message"
    exit 1
}

proc quoted {items} {
    join [lmap item $items { string cat ' $item ' }] ", "
}

set root [pwd]
set top [setting TOP]
set netlist [setting NETLIST]
set rtl [setting RTL]
set clocks [setting CLOCKS]
set constants [setting CONSTANTS none]
set removed [setting REMOVE_PORTS none]
set blackboxes [setting BLACKBOXES none]
set budget [setting BUDGET 900]
set threads [setting THREADS 4]

# cell libraries at the slow corner, and any macro views
set kit(vts) [setting VTS {L SL}]
source flow/lib/kit.tcl
set libraries [kit_libs SS]
foreach lib [setting LIBS none] { if {$lib ne "none"} { lappend libraries [file normalize $lib] } }
foreach file [concat $libraries [list $netlist] $rtl] {
    if {![file exists $file]} { fail "no file $file" }
}

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
file mkdir [setting DIR]
set work [exec realpath [setting DIR]]
file delete -force $work/in $work/report.json $work/eqcheck.log $work/eqcheck.out
file mkdir $work/in

# reference from the RTL
set command [list gatesyn ref --top $top -o $work/in/reference.v --findings $work/in/findings.txt --ignore-assertions]
foreach lib $libraries { lappend command --lib $lib }
foreach port $removed { if {$port ne "none"} { lappend command --remove-port $port } }
foreach box $blackboxes { if {$box ne "none"} { lappend command --blackbox $box } }
if {[catch { exec {*}$command {*}$rtl > $work/reference.log 2>@1 }]} {
    puts [exec tail -20 $work/reference.log]
    fail "no reference written from the RTL"
}
set kinds {}
set in [open $work/in/findings.txt]
foreach line [split [read $in] \n] {
    set kind [lindex $line 0]
    if {$kind in {x z undriven full_case parallel_case latch async}} { lappend kinds $line }
}
close $in
if {[llength $kinds]} { puts "equivalence: findings in the RTL: [join $kinds {; }]" }

# netlist copy with the removed ports turned into wires
set in [open $netlist]
set text [read $in]
close $in
set header_end [string first ");" $text]
if {$header_end < 0} { fail "no module header in $netlist" }
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {![regexp "^\\s*module\\s+$top\\M" $header]} { fail "$netlist does not start with module $top" }
foreach port $removed {
    if {$port eq "none"} { continue }
    if {![regsub "\\s*\\m$port\\M\\s*,?" $header "" header]} { fail "no port $port in $netlist" }
    regsub {,\s*\)$} $header ")" header
    if {![regsub "(\\n\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]} {
        fail "no output declaration of $port in $netlist"
    }
}
set out [open $work/in/netlist.v w]
puts -nonewline $out $header$body
close $out

# hints from synthesis, which guide the search but are not believed
set stages [setting STAGES none]
set hints ""
if {[file isdirectory $stages]} {
    file copy $stages $work/in/stages
    set hints "hints: \['in/stages'\]"
} else {
    puts "equivalence: no synthesis stages at $stages, the search runs without hints"
}

# job
set pairs {}
foreach constant $constants {
    if {$constant eq "none"} { continue }
    lassign [split $constant =] name value
    lappend pairs "$name: $value"
}
set clock_rule ""
if {[llength $clocks] > 1} { set clock_rule "control_rule: off" }
set in [open $root/tools/eqcheck/job.yaml]
set job [string map [list @TOP@ $top @LIBERTY@ [quoted $libraries] @CLOCKS@ [quoted $clocks] \
    @CONSTANTS@ [join $pairs ", "] @HINTS@ $hints @CLOCK_RULE@ $clock_rule \
    @BUDGET@ $budget @THREADS@ $threads] [read $in]]
close $in
regsub -all {\n\n+} $job \n job
set out [open $work/job.yaml w]
puts -nonewline $out $job
close $out

# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd $work
set start [clock seconds]
set code [catch { exec eqcheck --config job.yaml > eqcheck.out 2>@1 } result options]
set status 0
if {$code} {
    set status 1
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} { set status [lindex $error_code 2] }
}
set verdict ""
foreach line [split [exec cat eqcheck.out] \n] {
    if {[string match *Verdict:* $line]} { set verdict [string range $line [string first Verdict: $line] end] }
}
set seconds [expr {[clock seconds] - $start}]
if {$status != 0} {
    puts [exec tail -30 eqcheck.out]
    set meaning [dict get {1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "could not run"} \
        [expr {$status in {1 2 3 4 5} ? $status : 5}]]
    fail "$top, [file tail $netlist]: exit $status ($meaning) after $seconds s"
}
puts "equivalence PASS: $top, [file tail $netlist], $seconds s. $verdict"
