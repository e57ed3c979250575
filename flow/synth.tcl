# Yosys synthesis of either level at the slow corner (yosys -c flow/synth.tcl)

yosys -import
source [file dirname [info script]]/common/platform.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set period_ps $::env(SYNTH_PERIOD_PS)
file mkdir $out_dir

# Source list: .f files name one file a line, relative to the checkout. A
# file named twice is read once.
set sources {}
foreach item $::env(SYNTH_FILES) {
  set files [list $item]
  if {[file extension $item] eq ".f"} {
    set channel [open $item]
    set files [split [regsub -all -line {(//|#).*$} [read $channel] ""]]
    close $channel
  }
  foreach file $files {
    if {$file ne "" && $file ni $sources} {
      lappend sources $file
    }
  }
}

# A scratch package may stand in for the committed one (size trials)
if {[info exists ::env(SYNTH_PACKAGE)] && $::env(SYNTH_PACKAGE) ne ""} {
  set index [lsearch -glob $sources *hj_pkg.sv]
  if {$index < 0} {
    error "SYNTH_PACKAGE is set, but hj_pkg.sv is not among the sources"
  }
  lset sources $index $::env(SYNTH_PACKAGE)
}
foreach source $sources {
  if {![file exists $source]} {
    error "missing source $source"
  }
}

# Plain copies of the slow corner's Liberty for Yosys and ABC, made once
set lib_cache $::env(SYNTH_LIB_DIR)
file mkdir $lib_cache
set slow_libs {}
foreach lib [corner_libs slow] {
  set plain $lib_cache/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib_cache/[file tail $lib]
  }
  if {![file exists $plain]} {
    if {[file extension $lib] eq ".gz"} {
      exec gzip -dc $lib > $plain.part
    } else {
      file copy -force $lib $plain.part
    }
    file rename -force $plain.part $plain
  }
  lappend slow_libs $plain
}
set primary_seq_lib [lsearch -inline -glob $slow_libs *SEQ_[lindex $vt_flavours 0]_*]

# Cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# A register named keep in the RTL keeps its own flops. The attribute on the
# wire alone does not stop opt_merge from joining identical copies of it.
# The frontend drives each register through a buffer, and a flop with an
# asynchronous reset is an $adff or $aldff, so the search goes three steps
# back from the wire (buffer, its input, the flop).
setattr -set keep 1 a:keep w:* %i %ci3 t:\$dff t:\$adff t:\$aldff %u %u %i

# Generic synthesis, flat. Adders become Kogge-Stone carry trees, and ABC
# runs only once, at the end, on the mapped cells. State machines keep the
# encoding of the RTL: the AHB-Lite slave's state was recoded one-hot, and
# sign-off's RTL check then matched it only on some of its random runs.
synth -top $top -flatten -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flops take the names of the registers they drive, so that the equivalence
# check can pair them without search.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# Map flops to the primary flavour, then the logic over every flavour
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $primary_seq_lib {*}$dont_use_args
opt
setundef -zero

# ABC sizes against a small driver and a load of about four buffer inputs
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$primary_suffix"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_suffix A Y

# The elaborator copies the local parameters of a black box onto its
# instances, and no netlist reader accepts those for a LEF macro, so they
# are removed by name.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set dump_file $out_dir/blackbox_$module.il
    tee -q -o $dump_file dump t:$module
    set channel [open $dump_file]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $channel]] {
      lappend names $name
    }
    close $channel
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
    file delete $dump_file
  }
}

# Reports and netlist
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/netlist.v
