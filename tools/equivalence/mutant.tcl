# Equivalence of an edited RTL file with the RTL

set here [file dirname [file normalize [info script]]]
set top ""
set work ""
set file ""
set edit ""
set rtl {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -top { set argv [lassign $argv top] }
    -work { set argv [lassign $argv work] }
    -file { set argv [lassign $argv file] }
    -edit { set argv [lassign $argv edit] }
    -rtl { set rtl $argv; set argv {} }
    default { puts "mutant: unknown option $option"; exit 4 }
  }
}

proc say {message} {
  puts "mutant: $::top: $message"
  flush stdout
}

proc stop {code message} {
  say $message
  exit $code
}

# check the inputs
if {$top eq "" || $work eq "" || $file eq "" || $edit eq ""} {
  stop 4 "FAIL, -top, -work, -file and -edit are needed"
}
if {[llength $rtl] == 0} {
  stop 4 "FAIL, no RTL files"
}
foreach input [concat $rtl [list $edit]] {
  if {![file readable $input]} {
    stop 4 "FAIL, missing input $input"
  }
}
if {[lsearch -exact $rtl $file] < 0} {
  stop 4 "FAIL, $file is not among the RTL files"
}

# Run in the real folder with the inputs one folder below, because the checker refuses a path
# through a symbolic link and inputs in its own folder.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/inputs
file mkdir $work/inputs $work/inputs/edited
say "working in $work"

# write the edited copy, which must differ from the file
set edited $work/inputs/edited/[file tail $file]
if {[catch {exec sed -f $edit $file > $edited} message]} {
  stop 4 "FAIL, the edit did not run: $message"
}
if {![catch {exec cmp -s $file $edited}]} {
  stop 4 "FAIL, the edit leaves $file unchanged"
}
say "$file edited by $edit"
set edited_rtl [lmap source $rtl {expr {$source eq $file ? $edited : [file normalize $source]}}]
set rtl [lmap source $rtl {file normalize $source}]

# the standard cells and the sample memory as library cells
set libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
set lib_options {}
foreach lib $libs {
  lappend lib_options --lib $lib
}

# reference from the RTL as it stands
say "reference from [llength $rtl] RTL files"
if {[catch {exec $::env(SYNTHESIS_TOOL) ref --top $top {*}$lib_options --threads 4 \
              --findings $work/inputs/findings.txt -o $work/inputs/reference.v {*}$rtl \
              > $work/reference.log 2>@1}]} {
  stop 4 "FAIL, no reference, see $work/reference.log"
}

# netlist of the edited RTL, registers kept in their polarity
say "netlist of the edited RTL"
if {[catch {exec $::env(SYNTHESIS_TOOL) --top $top {*}$lib_options --same-polarity --threads 4 \
              -o $work/inputs/edited.v {*}$edited_rtl > $work/edited.log 2>@1}]} {
  stop 4 "FAIL, no netlist, see $work/edited.log"
}

# write the job
set channel [open $here/mutant.job]
set job [string map [list @TOP@ $top @LIBS@ "'[join $libs {', '}]'"] [read $channel]]
close $channel
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

# prove
say "proving"
cd $work
set code 0
if {[catch {exec $::env(EQUIVALENCE_TOOL) --config job.yaml > check.out 2>@1}]} {
  if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
    stop 4 "FAIL, the checker did not run: $::errorCode"
  }
  set code [lindex $::errorCode 2]
}
set channel [open check.out]
set verdict [lindex [regexp -all -inline -line {Verdict: .*$} [read $channel]] end]
close $channel
if {$verdict ne ""} {
  say $verdict
}
switch $code {
  0 { stop 0 "EQUAL: the edit changes no output after reset" }
  1 { stop 1 "DIFFERENT: the edit changes an output, see $work/check.log" }
  2 { stop 2 "NO ANSWER, see $work/check.log" }
  default { stop 4 "FAIL, the checker refused the job (exit $code), see $work/check.out" }
}
