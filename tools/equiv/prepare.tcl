# =============================================================================
# prepare.tcl  Job folder for an eqcheck run
# =============================================================================

set options [dict create -hints "" -findings "" -golden_x free -remove "" -constants "" -threads 4 -wall 1200 \
                     -boxes "" -reference_netlist 0 -paired 0]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-folder -top -reference -netlist -liberty -clocks} {
    if {![dict exists $options $name]} {
        puts stderr "prepare.tcl: $name is missing"
        exit 1
    }
}
set folder [dict get $options -folder]
set top    [dict get $options -top]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc quoted {words} {
    join [lmap word $words { string cat ' $word ' }] ", "
}

# =============================================================================
# Inputs
# =============================================================================

file mkdir $folder/in
set reference [dict get $options -reference]
file copy -force $reference $folder/in/ref.v
set boxes [expr {[dict get $options -boxes] ne "" ? [dict get $options -boxes] : "$reference.boxes"}]
file copy -force $boxes $folder/in/ref.v.boxes

set hints {}
if {[dict get $options -hints] ne ""} {
    file copy -force [dict get $options -hints] $folder/in/hints
    lappend hints in/hints
}

# =============================================================================
# Netlist copy without the removed output ports
# =============================================================================

proc without_ports {netlist path top ports} {
    if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $netlist header]} {
        puts stderr "prepare.tcl: no header of module $top in $path"
        exit 1
    }
    lassign $header header_start header_end
    set header_text [string range $netlist $header_start $header_end]

    foreach port $ports {
        if {![regsub ",\\s*$port\\s*(?=,|\\))" $header_text {} header_text]
            && ![regsub "\\(\\s*$port\\s*(,|(?=\\)))" $header_text "(" header_text]} {
            puts stderr "prepare.tcl: port $port is not in the header of $top in $path"
            exit 1
        }

        set netlist [string replace $netlist $header_start $header_end $header_text]
        set header_end [expr {$header_start + [string length $header_text] - 1}]

        set declaration "(?n)^(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;"
        if {![regexp $declaration $netlist]} {
            puts stderr "prepare.tcl: no output declaration of $port in $path"
            exit 1
        }
        if {[regexp "(?n)^\\s*wire(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $netlist]} {
            regsub $declaration $netlist {} netlist
        } else {
            regsub $declaration $netlist "\\1wire\\2 $port;" netlist
        }
    }
    return $netlist
}

set path [dict get $options -netlist]
write_text $folder/in/net.v [without_ports [read_text $path] $path $top [dict get $options -remove]]

# A gate netlist as the reference loses the same ports
if {[dict get $options -reference_netlist]} {
    write_text $folder/in/ref.v [without_ports [read_text $reference] $reference $top [dict get $options -remove]]
}

# =============================================================================
# Values that the RTL leaves open
# =============================================================================

# Under golden_x: free the netlist must match every value of such an x, so
# a failure may point at one of these
if {[dict get $options -findings] ne ""} {
    foreach line [split [read_text [dict get $options -findings]] "\n"] {
        if {[lindex $line 0] in {x z undriven full_case parallel_case}} {
            puts "prepare.tcl: reference finding: $line"
        }
    }
}

# =============================================================================
# Job file
# =============================================================================

set constants [lmap pair [dict get $options -constants] {
    lassign [split $pair =] name value
    string cat "$name: $value"
}]

set job [read_text [file join [file dirname [info script]] job.yaml]]
set job [string map [list \
    @TOP@       $top \
    @GOLDEN_X@  [dict get $options -golden_x] \
    @LIBERTY@   [quoted [dict get $options -liberty]] \
    @CLOCKS@    [quoted [dict get $options -clocks]] \
    @CONSTANTS@ [join $constants ", "] \
    @HINTS@     [quoted $hints] \
    @WALL@      [dict get $options -wall] \
    @THREADS@   [dict get $options -threads]] $job]

# A scope run pairs every register by name and compares from the first
# frame, so that each differing next state is named
if {[dict get $options -paired]} {
    regsub -line {^mode: .*$} $job {mode: strict} job
    regsub -line {^hints: .*$} $job {registers: paired} job
}
write_text $folder/job.yaml $job
