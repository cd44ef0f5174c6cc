# Diagnostic of run eco-1, not a check: the detailed router on a routed
# database as the flow left it, with the steps named in PROBE_STEPS taken
# first (remove_fillers; clear_guides: every net's guides; keep_three: the
# wires of the nets in PROBE_NETS destroyed, every other net's guides
# cleared; no_ndr: every net's non-default rule taken off; count), then
# detailed_route to iteration PROBE_ITER with its report in PROBE_OUT.
#
#   PROBE_THREADS=4 PROBE_SRC=.../r4/5_2_route.odb PROBE_STEPS="keep_three no_ndr count" \
#   PROBE_NETS="_00798_ _01754_ net4646" PROBE_OUT=x5 PROBE_ITER=1 \
#   openroad -no_init -no_splash -exit drt_probe.tcl
set_thread_count $::env(PROBE_THREADS)
read_db $::env(PROBE_SRC)
set block [ord::get_db_block]
foreach step $::env(PROBE_STEPS) {
  switch $step {
    remove_fillers { remove_fillers }
    clear_guides {
      set n 0
      foreach net [$block getNets] { if {[llength [$net getGuides]]} { $net clearGuides; incr n } }
      puts "probe: guides cleared on $n nets"
    }
    keep_three {
      set keep $::env(PROBE_NETS)
      set n 0
      foreach net [$block getNets] {
        if {[lsearch -exact $keep [$net getName]] >= 0} { odb::dbWire_destroy [$net getWire]; continue }
        if {[llength [$net getGuides]]} { $net clearGuides; incr n }
      }
      puts "probe: guides cleared on $n nets, wires of $keep destroyed"
    }
    no_ndr {
      set n 0
      foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr n } }
      puts "probe: non-default rules taken off $n nets"
    }
    count {
      set g 0; set w 0
      foreach net [$block getNets] { if {[llength [$net getGuides]]} {incr g}; if {[$net getWire] ne "NULL"} {incr w} }
      puts "probe: nets with guides $g, with wires $w"
    }
    default { error "unknown step $step" }
  }
}
detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -output_maze $::env(PROBE_OUT)/maze.log -verbose 1 -droute_end_iter $::env(PROBE_ITER)
puts "probe: done"
write_db $::env(PROBE_OUT)/out.odb
