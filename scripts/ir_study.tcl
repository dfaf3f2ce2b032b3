# Static IR drop of puw_engine at power-virus activity, one solve per rail and bump case
#   IR_DB=... IR_POWER=.../power/instances.tsv IR_SOURCES=.../CASE/RAIL.vsrc IR_CASES="5_0_VDD ..." \
#     IR_OUT=... openroad -threads 1 -exit scripts/ir_study.tcl
#   IR_SAIF=... in place of IR_POWER takes the activity of a bench run instead

source [file join [file dirname [info script]] asap7_views.tcl]
set root [file normalize [file join [file dirname [info script]] ..]]
set supply [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 0.7}]

# Design
# With IR_POWER a Liberty library without cells sets the command units in
# place of the kit's, so the solver computes no cell power of its own on top
# of the powers given.
file mkdir $::env(IR_OUT)
if {[info exists ::env(IR_SAIF)]} {
  foreach lib [liberty_files TT] {
    read_liberty $lib
  }
} else {
  set units_lib [file join $::env(IR_OUT) units-[pid].lib]
  set stream [open $units_lib w]
  puts $stream "library (ir_units) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1, ff);
  nom_voltage : $supply;
}"
  close $stream
  read_liberty $units_lib
}
read_db [require_file IR_DB]
set block [ord::get_db_block]

# Grid resistance
set ::env(PLATFORM_DIR) $platform_dir
source [file join $root flow parasitics.tcl]
# IR_LAYER_OHMS="M8 0.401 M9 0.401 V8 6.3" replaces layers' resistances
# (ohm per square of a metal, ohm per cut of a via) after that, for a study
# in another set of resistances than the flow's, such as the kit values that
# sign-off's ir check lists in its script. The solver reads the estimator's
# layer values (set_layer_rc, in the command units of kohm per um of the
# layer's least width, or kohm per cut), so both are set.
if {[info exists ::env(IR_LAYER_OHMS)]} {
  foreach {name ohms} $::env(IR_LAYER_OHMS) {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || ![string is double -strict $ohms]} {
      error "IR_LAYER_OHMS: cannot use $name $ohms"
    }
    $layer setResistance $ohms
    if {[$layer getType] eq "CUT"} {
      set_layer_rc -via $name -resistance [expr {1e-3 * $ohms}]
    } else {
      set width_um [expr {double([$layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
      set_layer_rc -layer $name -resistance [expr {1e-3 * $ohms / $width_um}]
    }
    puts "ir_study: $name at $ohms ohm per [expr {[$layer getType] eq {CUT} ? {cut} : {square}}]"
  }
}

# Macro powers
# The limits' macro powers come on top of each macro's Liberty power, as in
# sign-off's macro_mw.
set limits [open [file join $root signoff puw_engine.limits.toml]]
set macro_mw [dict create]
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master power]} {
    dict set macro_mw $master $power
  }
}
close $limits
if {[dict size $macro_mw] == 0} {
  error "no macro_mw in signoff/puw_engine.limits.toml"
}

# Instance power
# With IR_POWER every instance takes the power that sign-off's power check
# wrote for it.
if {[info exists ::env(IR_POWER)]} {
  set_pdnsim_net_voltage -net VDD -voltage $supply
  # The database escapes the brackets of bus bits, and the table does not.
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  if {[dict size $instances] != [llength [$block getInsts]]} {
    error "instance names of $::env(IR_DB) collide without their escapes"
  }
  set table [open [require_file IR_POWER]]
  set header [gets $table]
  if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "$::env(IR_POWER): unexpected header $header"
  }
  set count 0
  set total_mw 0.0
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {![dict exists $instances $name] || ![string is double -strict $watts]} {
      error "$::env(IR_POWER): cannot use line $line"
    }
    set inst [dict get $instances $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master]}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total_mw [expr {$total_mw + 1e3 * $watts}]
    incr count
  }
  close $table
  if {$count != [dict size $instances]} {
    error "$::env(IR_POWER) gives $count of [dict size $instances] instances"
  }
  puts [format "ir_study: %d instances, %.2f mW from %s" $count $total_mw $::env(IR_POWER)]
} else {
  read_sdc [file join $root constraints func.sdc]
  estimate_parasitics -placement

  # The tree is not built yet, so the clock stays ideal. Its transition is
  # set to what a built tree gives at the typical corner, because the
  # flip-flops' internal power follows it.
  set_clock_transition 40 [all_clocks]

  read_saif -scope puw_engine_tb/dut [require_file IR_SAIF]
  report_activity_annotation
  report_power
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw $master]}]
    }
  }
}

# Worst node of a voltage file: drop in mV and where
proc worst_drop {path nominal} {
  set stream [open $path]
  gets $stream
  set worst {-1 {} 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $stream
  if {[lindex $worst 0] < 0} {
    error "$path holds no nodes"
  }
  lset worst 0 [expr {1e3 * [lindex $worst 0]}]
  return $worst
}

# Drop on each rail
# A case name stands for CASE in IR_SOURCES and names the case's folder.
set cases [expr {[info exists ::env(IR_CASES)] ? $::env(IR_CASES) : ""}]
if {$cases eq ""} {
  set cases {{}}
}
set table_path [expr {[info exists ::env(IR_TABLE)] ? $::env(IR_TABLE) : [file join $::env(IR_OUT) drops.tsv]}]
set table [open $table_path w]
puts $table [join {case VDD_mV VDD_pct VDD_at VDD_x VDD_y VSS_mV VSS_pct VSS_at VSS_x VSS_y} \t]
foreach case $cases {
  set out [file join $::env(IR_OUT) $case]
  file mkdir $out
  set row [list [expr {$case eq "" ? "-" : $case}]]
  set start [clock seconds]
  foreach net {VDD VSS} {
    set sources [string map [list CASE $case RAIL $net] $::env(IR_SOURCES)]
    if {![file readable $sources]} {
      error "cannot read $sources"
    }
    set voltages [file join $out $net.voltage.csv]
    puts "ir_study: case $case net $net sources $sources"
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    lassign [worst_drop $voltages [expr {$net eq "VDD" ? $supply : 0.0}]] drop name x y
    lappend row [format %.2f $drop] [format %.2f [expr {0.1 * $drop / $supply}]] $name $x $y
  }
  puts $table [join $row \t]
  flush $table
  puts "ir_study: [join $row { }] ([expr {[clock seconds] - $start}] s)"
}
close $table
