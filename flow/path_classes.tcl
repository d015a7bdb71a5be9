# Setup endpoints of a layout by path class, at one corner and one SDC
#
# The classes follow the block's data flow. An endpoint falls in the first
# class whose start or end pattern matches its worst path.

read_db $::env(CLASS_DB)
set corner $::env(CLASS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach library [list \
      asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$library
  }
}
read_liberty $lib_dir/fakeram7_256x34.lib
read_liberty $lib_dir/fakeram_256x64.lib

set ::clock_tree_built [expr {$::env(CLASS_PROPAGATED) eq "1"}]
read_sdc $::env(CLASS_SDC)
if {$::env(CLASS_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLASS_SPEF)
}

# class, start pattern, end pattern
set classes {
  {"candidate ports into the ingest"        {cand*}                       *}
  {"CU stream and ready ports"              *                             {cu_* cand*_ready}}
  {"configuration into the lanes"           {u_config.*}                  *}
  {"RAM read into the logic"                {*u_ram*}                     *}
  {"RAM clock gate enables"                 *                             {*u_ram.u_clock_gate* *u_decision_ram.u_clock_gate*}}
  {"RAM address, data and enables"          *                             {*u_ram*}}
  {"crossbar, bank read to lane operand"    *                             {u_reduce.g_lane*g_operand*}}
  {"reduction lane, child sums"             *                             {*g_present.left_a* *g_present.right_a* *g_present.total_b*}}
  {"reduction lane, compare and result"     *                             {u_reduce.g_lane*}}
  {"ingest lane, lambda times rate"         *                             {*u_ingest.u_lane*d_product*}}
  {"ingest lane, cost and same-node bypass" *                             {*u_ingest.u_lane*}}
  {"ingest, pass start and merge cache"     *                             {u_ingest.*}}
  {"write-back and decision writer"         *                             {*writer* *u_bank_set*}}
  {"traceback and CU stream"                *                             {u_traceback.* u_cu_fifo.*}}
  {"register port and crossings"            *                             {u_reg_* *u_sync*}}
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc class_of {start end} {
  foreach entry $::classes {
    lassign $entry label start_patterns end_patterns
    if {[matches $start $start_patterns] && [matches $end $end_patterns]} {
      return $label
    }
  }
  return "other"
}

# Every endpoint below the limit, with its worst path
set limit $::env(CLASS_LIMIT)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set count [dict create]
set worst [dict create]
set example [dict create]
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set label [class_of $start $end]
  dict incr count $label
  if {![dict exists $worst $label] || $slack < [dict get $worst $label]} {
    dict set worst $label $slack
    dict set example $label "$start -> $end"
  }
}

puts [format "== setup at %s, %s, endpoints under %s ps: %d" $corner [file tail $::env(CLASS_SDC)] $limit [llength $ends]]
report_worst_slack -max
report_tns
foreach label [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $count]] {
  puts [format "%-40s %5d endpoints, worst %8.1f ps  %s" $label [dict get $count $label] [dict get $worst $label] [dict get $example $label]]
}
