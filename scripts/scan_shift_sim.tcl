#!/usr/bin/env tclsh
# Scan shift simulation of a routed netlist and of the blocks it instantiates

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: scan_shift_sim.tcl LEVEL NETLISTS WORK_DIR ?CHAINS?"
  exit 2
}
lassign $argv level netlists work_dir chains_file
file mkdir $work_dir

proc fail {message} {
  puts "scan: $message"
  puts "SCAN FAIL"
  exit 1
}

# Modules of every netlist. A top level is given together with the
# netlists of its blocks, and an instance of any module found here is
# simulated and traced as that module.
set bodies {}
foreach netlist $netlists {
  if {[catch {open $netlist} channel]} {
    fail "cannot read $netlist"
  }
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  set start 0
  while {[regexp -start $start -indices {\mmodule\s+(\w+)\s*\(} $text match name_range]} {
    set name [string range $text {*}$name_range]
    set end [string first endmodule $text [lindex $match 1]]
    if {$end < 0} {
      fail "$netlist: module $name has no endmodule"
    }
    dict set bodies $name [string range $text [lindex $match 0] [expr {$end - 1}]]
    set start [expr {$end + 9}]
  }
}
if {![dict exists $bodies $level]} {
  fail "[join $netlists {, }] has no module $level"
}

# Ports with direction, width and lowest index
set ports {}
dict for {module body} $bodies {
  dict set ports $module {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $module $name [list $direction 1 0]
      } else {
        dict set ports $module $name [list $direction [expr {$high - $low + 1}] $low]
      }
    }
  }
}

# The nets of a block pin, one for each bit from the lowest
proc block_pin_nets {module pin net} {
  global ports
  if {![dict exists $ports $module $pin]} {
    return -code error "$module has no port $pin"
  }
  lassign [dict get $ports $module $pin] direction width low
  if {[string index $net 0] eq "\{"} {
    set bits [lreverse [regexp -all -inline {\\\S+|[^\s,\{\}]+} $net]]
  } elseif {$width == 1} {
    set bits [list $net]
  } elseif {[regexp {^\w+$} $net]} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$net\[$bit\]"
    }
  } else {
    return -code error "cannot split $net over $pin"
  }
  if {[llength $bits] != $width} {
    return -code error "[llength $bits] nets on the $width bits of $pin"
  }
  if {$width == 1} {
    return [list $pin $bits]
  }
  set result {}
  foreach net $bits {
    lappend result "$pin\[$low\]" $net
    incr low
  }
  return $result
}

# Instances: master, name and the net on each pin. Escaped names end at a
# space, so the pin list is read up to the closing parenthesis of each pin.
# Each net keeps its loads, and the pins of a block stand for one bit each.
set loads {}
set flops {}
set cells {}
set blocks {}
dict for {module body} $bodies {
  set module_loads {}
  set module_flops 0
  set module_cells 0
  set module_blocks {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire)\M} $statement]} continue
    if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      dict lappend module_loads $source [list $target assign A [dict create Y $target]]
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name pins]} {
      fail "$module: cannot read [string range $statement 0 80]"
    }
    set connections {}
    set pin_list [regexp -all -inline {\.(\w+)\(\s*(\{[^\{\}]*\}|\\\S+\s|[^()\s]*)\s*\)} $pins]
    if {[llength $pin_list] / 3 != [regexp -all {\.\w+\s*\(} $pins]} {
      fail "$module: cannot read the pins of $name"
    }
    foreach {match pin net} $pin_list {
      set net [string trim $net]
      if {$net eq ""} continue
      if {[dict exists $bodies $master]} {
        if {[catch {block_pin_nets $master $pin $net} bits]} {
          fail "$module: $name: $bits"
        }
        set connections [dict merge $connections $bits]
      } else {
        dict set connections $pin $net
      }
    }
    if {[dict exists $bodies $master]} {
      lappend module_blocks $master
      dict for {pin net} $connections {
        set port [regsub {\[\d+\]$} $pin {}]
        if {[lindex [dict get $ports $master $port] 0] eq "input"} {
          dict lappend module_loads $net [list $name $master $pin $connections]
        }
      }
      continue
    }
    incr module_cells
    if {[string match SDFH* $master]} {
      incr module_flops
    }
    dict for {pin net} $connections {
      if {$pin in {Y QN GCLK H L rd_out}} continue
      dict lappend module_loads $net [list $name $master $pin $connections]
    }
  }
  dict set loads $module $module_loads
  dict set flops $module $module_flops
  dict set cells $module $module_cells
  dict set blocks $module $module_blocks
}

# Cells or scan flops of a module, its blocks included
proc total {counts module} {
  global blocks
  set sum [dict get $counts $module]
  foreach block [dict get $blocks $module] {
    incr sum [total $counts $block]
  }
  return $sum
}

set flop_count [total $flops $level]
if {![dict exists $ports $level scan_in] || ![dict exists $ports $level scan_out] \
    || ![dict exists $ports $level scan_en]} {
  fail "$level has no scan_en, scan_in and scan_out ports"
}
set chains [lindex [dict get $ports $level scan_in] 1]
puts "scan: $level, [total $cells $level] cells, $flop_count scan flops, $chains chains"

# From a net to the next scan input, block chain or the chain's output port,
# through buffers and inverters. Returns {kind net inversions ...}, kind
# being flop, block or port, or an error if the net reaches none or more
# than one.
proc next_stage {module net out_port} {
  global loads bodies
  set found {}
  set visits [list [list $net 0]]
  set seen {}
  while {[llength $visits]} {
    lassign [lindex $visits 0] current inversions
    set visits [lrange $visits 1 end]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {$current eq $out_port} {
      lappend found [list port $current $inversions]
      continue
    }
    if {![dict exists $loads $module $current]} continue
    foreach load [dict get $loads $module $current] {
      lassign $load name master pin connections
      if {[dict exists $bodies $master]} {
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} continue
        lassign [trace_chain $master $bit] length parity
        if {![dict exists $connections "scan_out\[$bit\]"]} {
          return [list error "$name has scan_out\[$bit\] open"]
        }
        lappend found [list block [dict get $connections "scan_out\[$bit\]"] $inversions "$name\[$bit\]" \
          $length $parity]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [dict get $connections QN] $inversions $name]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend visits [list [dict get $connections Y] $inversions]
      } elseif {$master eq "assign"} {
        lappend visits [list [dict get $connections Y] $inversions]
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend visits [list [dict get $connections Y] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    return [list error "reaches [llength $found] scan inputs or outputs"]
  }
  return [lindex $found 0]
}

# Length and inversion parity of one chain of a module. Every SDFH has
# only QN, so a chain inverts at each flop. A block's chain is traced once
# and reused for every instance.
set traced_chains {}
set chain_blocks {}
proc trace_chain {module chain} {
  global traced_chains chain_blocks flops
  if {[dict exists $traced_chains $module $chain]} {
    return [dict get $traced_chains $module $chain]
  }
  set net "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set limit [total $flops $module]
  set length 0
  set inversions 0
  set passed {}
  while 1 {
    set stage [next_stage $module $net $out_port]
    if {[lindex $stage 0] eq "error"} {
      fail "$module chain $chain: after $length flops, net $net [lindex $stage 1]"
    }
    lassign $stage kind net stage_inversions name block_length block_parity
    incr inversions $stage_inversions
    if {$kind eq "port"} break
    if {$kind eq "block"} {
      incr length $block_length
      incr inversions $block_parity
      lappend passed $name
    } else {
      incr length
      incr inversions
    }
    if {$length > $limit} {
      fail "$module chain $chain loops"
    }
  }
  dict set traced_chains $module $chain [list $length [expr {$inversions % 2}]]
  dict set chain_blocks $module $chain $passed
  return [list $length [expr {$inversions % 2}]]
}

# Chains. A CHAINS file from an earlier run of a good netlist replaces the
# tracing, so that a damaged copy is simulated against the good lengths.
set lengths {}
set parities {}
if {$chains_file ne ""} {
  set channel [open $chains_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) parity (\d)} $line -> chain length parity]} {
      lappend lengths $length
      lappend parities $parity
    }
  }
  close $channel
  if {[llength $lengths] != $chains} {
    fail "$chains_file lists [llength $lengths] chains, the netlist has $chains"
  }
  puts "scan: chain lengths from $chains_file"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts "scan: chain $chain, [lindex $lengths $chain] flops, inverting [lindex $parities $chain]"
  }
} else {
  set chains_file $work_dir/chains.txt
  set channel [open $chains_file w]
  set traced 0
  set block_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $level $chain] length parity
    set passed [dict get $chain_blocks $level $chain]
    lappend lengths $length
    lappend parities $parity
    incr traced $length
    lappend block_chains {*}$passed
    if {[llength $passed]} {
      puts $channel "chain $chain flops $length parity $parity blocks [join $passed { }]"
      puts "scan: chain $chain, $length flops, inverting $parity, through [llength $passed] block chains"
    } else {
      puts $channel "chain $chain flops $length parity $parity"
      puts "scan: chain $chain, $length flops, inverting $parity"
    }
  }
  close $channel
  if {$traced != $flop_count} {
    fail "the chains hold $traced flops, the netlist has $flop_count scan flops"
  }
  set block_chains_expected 0
  foreach block [dict get $blocks $level] {
    incr block_chains_expected [lindex [dict get $ports $block scan_in] 1]
  }
  if {[llength [lsort -unique $block_chains]] != $block_chains_expected} {
    fail "the chains pass [llength [lsort -unique $block_chains]] block chains, the blocks have $block_chains_expected"
  }
}

# Cell models, with empty ones for taps, fill and decaps. The platform ships
# the RVT ones only, so run-time copies give the LVT and SLVT names. The
# flops get 10 ps from clock to output, because at zero delay a flop behind
# more clock buffers than its neighbour in the chain would take the new
# value in the same edge.
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models {}
foreach source [concat [glob $cell_dir/asap7sc7p5t_*_RVT_*.v] [list $cell_dir/empty.v]] {
  set channel [open $source]
  set model [read $channel]
  close $channel
  regsub -all {\n(\s+)(altos_dff|altos_dff_sr_0)\s+\(} $model "\n\\1\\2 #0.01 (" model
  foreach suffix {R L SL} {
    set copy $work_dir/[file rootname [file tail $source]]_$suffix.v
    set channel [open $copy w]
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $model]
    close $channel
    lappend models $copy
  }
}

# Testbench. Both clocks toggle at 10 ns, resets are held inactive and
# every other input is 0. The pattern goes in at the falling edge, and
# scan_out is sampled just before it.
set clock_ports {}
set connections {}
dict for {name info} [dict get $ports $level] {
  lassign $info direction width
  if {$name in {clk hclk}} {
    lappend clock_ports $name
    lappend connections ".$name\(clock\)"
  } elseif {$name eq "scan_en"} {
    lappend connections ".scan_en\(1'b1\)"
  } elseif {$name eq "scan_in"} {
    lappend connections ".scan_in\(scan_in\)"
  } elseif {$name eq "scan_out"} {
    lappend connections ".scan_out\(scan_out\)"
  } elseif {$name in {rst_n hresetn}} {
    lappend connections ".$name\(1'b1\)"
  } elseif {$direction eq "input"} {
    lappend connections ".$name\({$width\{1'b0\}}\)"
  } else {
    lappend connections ".$name\(\)"
  }
}
if {![llength $clock_ports]} {
  fail "$level has no clock port"
}

# Each chain checks at least the first 257 bits of the pattern. Only those
# are random, and the zeros behind them keep most flops still while the
# random head travels, which halves the run time of the slice. A broken
# chain ends the run at its eighth wrong bit.
set window 256
set longest [tcl::mathfunc::max {*}$lengths]
set chain_settings {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_settings "    length\[$chain\] = [lindex $lengths $chain];" \
    "    parity\[$chain\] = [lindex $parities $chain];"
}
set cycles [expr {$longest + $window}]
set channel [open $work_dir/scan_shift_tb.v w]
puts $channel "`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = $chains;
  localparam int CYCLES = $cycles;
  localparam int RANDOM = $window + 1;
  integer length \[0:CHAINS-1\];
  reg parity \[0:CHAINS-1\];

  reg clock = 0;
  reg \[CHAINS-1:0\] scan_in = 0;
  wire \[CHAINS-1:0\] scan_out;
  reg \[CHAINS-1:0\] pattern \[0:CYCLES\];
  integer errors = 0;
  integer unknown = 0;
  integer checked = 0;
  integer cycle;
  integer chain;
  reg \[31:0\] lfsr = 32'hACE1_2468;

  $level dut ([join $connections ",\n    "]);

  always #5 clock = ~clock;

  initial begin
[join $chain_settings "\n"]
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr\[30:0\], lfsr\[31\] ^ lfsr\[21\] ^ lfsr\[1\] ^ lfsr\[0\]};
        pattern\[cycle\]\[chain\] = (cycle <= RANDOM) ? lfsr\[0\] : 1'b0;
      end
    end
    @(negedge clock);
    for (cycle = 1; cycle <= CYCLES && errors + unknown < 8; cycle = cycle + 1) begin
      scan_in = pattern\[cycle\];
      @(posedge clock);
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length\[chain\]) begin
          checked = checked + 1;
          if (scan_out\[chain\] === 1'bx || scan_out\[chain\] === 1'bz) begin
            unknown = unknown + 1;
            if (unknown <= 4) \$display(\"scan: chain %0d cycle %0d: scan_out unknown\", chain, cycle);
          end else if (scan_out\[chain\] !== (pattern\[cycle - length\[chain\] + 1\]\[chain\] ^ parity\[chain\])) begin
            errors = errors + 1;
            if (errors <= 4) \$display(\"scan: chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle,
              scan_out\[chain\], pattern\[cycle - length\[chain\] + 1\]\[chain\] ^ parity\[chain\]);
          end
        end
      end
      @(negedge clock);
    end
    \$display(\"scan: %0d bits checked, %0d wrong, %0d unknown\", checked, errors, unknown);
    if (errors == 0 && unknown == 0 && checked > 0) \$display(\"SIM PASS\");
    else \$display(\"SIM FAIL\");
    \$finish;
  end
endmodule"
close $channel

# SRAMs by the project's own models
set macro_models [glob -nocomplain tb/models/*.sv]
set compile [list iverilog -g2012 -o $work_dir/scan_shift.vvp -s scan_shift_tb \
  $work_dir/scan_shift_tb.v {*}$netlists {*}$macro_models {*}$models]
file delete $work_dir/scan_shift.vvp
if {[catch {exec {*}$compile 2>@1} message]} {
  set errors [lsearch -all -inline -regexp [split $message "\n"] {error|Error}]
  if {[llength $errors]} {
    puts [join [lrange $errors 0 10] "\n"]
    fail "iverilog could not build the simulation"
  }
}
if {![file exists $work_dir/scan_shift.vvp]} {
  fail "iverilog wrote no simulation"
}
if {[catch {exec vvp -n $work_dir/scan_shift.vvp 2>@1} output]} {
  puts $output
  fail "vvp stopped"
}
set channel [open $work_dir/scan_shift.log w]
puts $channel $output
close $channel
foreach line [split $output "\n"] {
  if {[string match scan:* $line]} {
    puts $line
  }
}
set result_lines [split $output "\n"]
if {[lsearch -exact $result_lines "SIM PASS"] < 0 || [lsearch -exact $result_lines "SIM FAIL"] >= 0} {
  fail "[llength $lengths] chains simulated, patterns do not come back"
}
puts "scan: chains written to $chains_file"
puts "SCAN PASS"
