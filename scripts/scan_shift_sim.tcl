#!/usr/bin/env tclsh
# Scan shift simulation of a routed netlist: tclsh scan_shift_sim.tcl LEVEL NETLIST WORK_DIR ?CHAINS?
#
# Every chain is traced in the netlist from scan_in[k] to scan_out[k]. With
# scan_en high, Icarus then shifts a pseudo-random pattern through all chains
# at once with the kit's cell models, and each scan_out[k] must give the
# pattern back after exactly the traced number of flops. Every SDFH has only
# QN, so a chain inverts at each flop. A CHAINS file from an earlier run of a
# good netlist replaces the tracing, so that a damaged copy is simulated
# against the good chain lengths. The last line is SCAN PASS or SCAN FAIL.

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: scan_shift_sim.tcl LEVEL NETLIST WORK_DIR ?CHAINS?"
  exit 2
}
lassign $argv level netlist work_dir chains_file
file mkdir $work_dir

proc fail {message} {
  puts "scan: $message"
  puts "SCAN FAIL"
  exit 1
}

# Netlist
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
if {![regexp "module\\s+$level\\s*\\(" $text]} {
  fail "$netlist has no module $level"
}
set body [string range $text [string first "module $level" $text] end]
set body [string range $body 0 [string first endmodule $body]]

# Ports with direction and width
set ports {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
    set width [expr {$high eq "" ? 1 : $high - $low + 1}]
    dict set ports $name [list $direction $width]
  }
}
if {![dict exists $ports scan_in] || ![dict exists $ports scan_out] || ![dict exists $ports scan_en]} {
  fail "$level has no scan_en, scan_in and scan_out ports"
}
set chains [lindex [dict get $ports scan_in] 1]

# Instances: master, name and the net on each pin. Escaped names end at a
# space, so the pin list is read up to the closing parenthesis of each pin.
set loads {}
set instance_count 0
set flop_count 0
foreach statement [split $body ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name pins]} continue
  if {$master in {module input output wire assign}} continue
  incr instance_count
  if {[string match SDFH* $master]} {
    incr flop_count
  }
  set connections {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  dict for {pin net} $connections {
    if {$pin in {Y QN GCLK H L rd_out}} continue
    dict lappend loads $net [list $name $master $pin $connections]
  }
}
puts "scan: $level, $instance_count instances, $flop_count scan flops, $chains chains"

# From a net to the next scan input or the chain's output port, through
# buffers and inverters. Returns {kind net inversions}, kind being flop or
# port, and fails if the net reaches none or more than one.
proc next_stage {net out_port} {
  global loads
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
    if {![dict exists $loads $current]} continue
    foreach load [dict get $loads $current] {
      lassign $load name master pin connections
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [dict get $connections QN] $inversions $name]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend visits [list [dict get $connections Y] $inversions]
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend visits [list [dict get $connections Y] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    return [list error [llength $found]]
  }
  return [lindex $found 0]
}

# Chains: length and inversion parity of each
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
} else {
  set chains_file $work_dir/chains.txt
  set channel [open $chains_file w]
  set traced 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set length 0
    set inversions 0
    while 1 {
      set stage [next_stage $net $out_port]
      if {[lindex $stage 0] eq "error"} {
        fail "chain $chain: after $length flops, net $net reaches [lindex $stage 1] scan inputs or outputs"
      }
      lassign $stage kind net stage_inversions
      incr inversions $stage_inversions
      if {$kind eq "port"} break
      incr length
      incr inversions
      if {$length > $flop_count} {
        fail "chain $chain loops"
      }
    }
    lappend lengths $length
    lappend parities [expr {$inversions % 2}]
    incr traced $length
    puts $channel "chain $chain flops $length parity [expr {$inversions % 2}]"
  }
  close $channel
  if {$traced != $flop_count} {
    fail "the chains hold $traced flops, the netlist has $flop_count scan flops"
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  puts "scan: chain $chain, [lindex $lengths $chain] flops, inverting [lindex $parities $chain]"
}

# Cell models. The platform ships the RVT ones only, so run-time copies give
# the LVT and SLVT names.
set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models {}
foreach source [glob $cell_dir/asap7sc7p5t_*_RVT_*.v] {
  set channel [open $source]
  set model [read $channel]
  close $channel
  foreach suffix {R L SL} {
    set copy $work_dir/[file rootname [file tail $source]]_$suffix.v
    set channel [open $copy w]
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $model]
    close $channel
    lappend models $copy
  }
}

# Testbench. Clocks toggle at 10 ns, resets are held inactive and every
# other input is 0. The pattern goes in at the falling edge, and scan_out is
# sampled just before it.
set clock_ports {}
set connections {}
dict for {name info} $ports {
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
set longest [tcl::mathfunc::max {*}$lengths]
set chain_settings {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_settings "    length\[$chain\] = [lindex $lengths $chain];" \
    "    parity\[$chain\] = [lindex $parities $chain];"
}
set cycles [expr {$longest + 256}]
set channel [open $work_dir/scan_shift_tb.v w]
puts $channel "`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = $chains;
  localparam int CYCLES = $cycles;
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
        pattern\[cycle\]\[chain\] = lfsr\[0\];
      end
    end
    @(negedge clock);
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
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
  $work_dir/scan_shift_tb.v $netlist {*}$macro_models {*}$models]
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
