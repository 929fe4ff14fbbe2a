# ======================================================================
# job.tcl   fills an eqcheck job folder
# ======================================================================

# Job kind (synth or placed), job folder, netlist, synthesis folder
lassign $argv kind job_dir netlist synth_dir
set template [file join [file dirname [info script]] $kind.yaml]

# Netlist copy
set source [open $netlist]
set text [read $source]
close $source

# The RTL ties scan_out low and the reference leaves it out, so the
# placed copy turns the port into an internal wire. Both edits must hit
# exactly once, or the netlist is not in the form this expects.
if {$kind eq "placed"} {
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    set hits [regsub -all {,\s*scan_out\M|\mscan_out\s*,} $header "" header]
    if {$hits != 1} { error "scan_out found $hits times in the port list of $netlist" }
    set text $header[string range $text $header_end+1 end]
    set hits [regsub -all {\moutput(\s*\[8:0\]\s*scan_out\s*;)} $text {wire\1} text]
    if {$hits != 1} { error "output scan_out declared $hits times in $netlist" }
}
set copy [open $job_dir/in/hortensia_itp.v w]
puts -nonewline $copy $text
close $copy

# Hints from synthesis
file copy -force $synth_dir/stages $job_dir/in/stages

# An x in the reference (a read past the end of an array, say) may take
# any value in the netlist, so such findings need golden_x dont_care.
set listing [open $job_dir/in/ref.findings]
set unknowns [regexp -all -inline -line {^(?:x|undriven|full_case|parallel_case) .*$} [read $listing]]
close $listing
set golden_x [expr {[llength $unknowns] ? "dont_care" : "free"}]
foreach finding $unknowns { puts "reference finding, golden_x dont_care: $finding" }

# Job file
set listing [open $synth_dir/liberty.txt]
set liberty [lmap path [split [string trim [read $listing]] \n] { format '%s' $path }]
close $listing
set source [open $template]
set job [string map [list @LIBERTY@ [join $liberty ", "] @GOLDEN_X@ $golden_x] [read $source]]
close $source
set target [open $job_dir/job.yaml w]
puts -nonewline $target $job
close $target
