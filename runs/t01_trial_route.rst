t01: trial clock tree and routing on an older placement
=======================================================

The clock tree and routing scripts (flow/cts.tcl, flow/route.tcl) were first run on the placed
database of run r04, whose RTL is older than the current one, only to prove the scripts. The run
failed in detailed routing, and none of its figures stand for the current design.

The tree put the three root gates beside the clock root, took the eight SRAM clock pins off the
tree and hung each beside a leaf buffer of the write branch (3.5 to 8.3 um away), and gave the
stream pin registers branches of their own::

    clock: root gates u_gate_wr.u_icg u_gate_dp.u_icg u_gate_cfg.u_icg
    clock: 8 SRAM clock pins taken off the tree
    clock: 302 inferred clock gates, 1639 clones added
    clock: 152 west pin registers on a branch of their own
     463.92  606.62 latency
             142.70 skew
    timing: before repair setup WNS -658.8 ps TNS -252015.2 ps at SS, hold WNS -54.3 ps ... at FF

Insertion delay was 464 to 656 ps and skew 143 to 163 ps. The stream pin registers stayed within
30 ps of the mean arrival at FF, TT and SS (scripts/port_skew.tcl), but the 32 scan pin registers
were 43.6 ps off at SS. Global routing had no overflow (M2 at 43% of its resources), and repair
after it left setup at -126.9 ps (TNS -16.6 ns) and hold at +15.0 ps at FF, with 113,881 cells::

    timing: global route repaired setup WNS -126.9 ps TNS -16575.6 ps at SS, hold WNS 15.0 ps ...

Detailed routing on 8 threads was killed by the kernel at 80% of its first iteration, with 43 GB
in use and 17,569 violations still open (exit 137). Filler insertion had failed before that on a
missing LVT filler master (DPL-0050), which the script then skipped.

What follows for the next run: start from the current placement (r06), which meets setup before
the tree; bring the insertion delay and skew down (the tree's buffers, the clock wire layer and the
cloning of the inferred gates) before timing repair; route with fewer threads, because the
router's memory grows with them; and fix the filler list.
