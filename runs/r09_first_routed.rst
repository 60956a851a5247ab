r09: first routed design and full sign-off run
===============================================

Run r09 took the frozen RTL (commit fc7b6b2) from synthesis to GDS with the flow of commit
2357d55, on eight threads for each stage. It is the first run to reach a routed database, and the
full sign-off run is made on its final views.

=====================  =========================================================  ==========
Stage                  Result                                                     Time
=====================  =========================================================  ==========
Synthesis              86,111 cells, 23,078.9 um2 with the SRAMs                  
Floorplan              12,962.4 um2 of cells after scan replacement, core         
                       243.648 x 187.650 um, die 246.348 x 190.350 um, 52.9%
Placement              WNS +0.9 ps at SS with ideal clocks
Clock tree             leaves at 527.7 to 648.9 ps at SS, 6,362 clock cells,      44 min with
                       WNS -26.4 ps, TNS -27.5 ps, hold +11.2 ps after repair     placement
Global routing         no overflow (M2 at 42.8%), WNS -56.1 ps, TNS -467.1 ps,    20 min
                       hold +14.5 ps after repair, 103,176 cells
Detailed routing       0 violations after 5 iterations (22,628 after the first)   144 min
Finishing              WNS -45.4 ps, TNS -126.7 ps at SS, hold +1.9 ps at FF,     5 min
                       on extracted parasitics, 15,060.8 um2, SLVT 1.7%
=====================  =========================================================  ==========

Port skew right after the tree (``scripts/port_skew.tcl``) is within the 30 ps limit at every
corner. At SS the ``s_axis`` pin registers lie within 20.3 ps and the ``m_axis`` ones within
17.5 ps of the port registers' mean arrival. At TT the figures are 13.5 and 10.9 ps, and at FF 8.8
and 7.3 ps. The 32 scan pin registers spread over 107.8 ps, which is reported and not limited,
because scan ports are timed at 100 MHz.

Setup after routing
-------------------

The worst setup paths after global routing all end at SRAM write-data pins or at the enables of
the root clock gates::

    u_buffer.g_bank[7].u_bank.u_macro/wd_in[61]   -56.1 ps
    u_buffer.g_bank[5].u_bank.u_macro/wd_in[61]   -47.9 ps
    u_gate_cfg.u_icg/ENA                          -15.8 ps

Each write-data bit leaves one falling-edge register and runs about 200 um along the SRAM row to
all eight macros. Repair left one ``BUFx6f`` on that net, with 86.9 fF of load, 221 ps of wire delay
and 497 ps of slew at bank 7. A trial on the globally routed database showed that cutting wires at
100 um (``repair_design -max_wire_length 100``) inserts 539 buffers on 516 nets and brings the worst
write-data path from -56.1 to -23.1 ps before timing repair. The root gates' enables lose about
35 ps of setup to the RVT gate's setup time with a slow enable. A trial on the clock tree's
database moved the wr gate's enable from -30.6 to -1.8 ps by giving the three root gates SLVT cells,
which share the RVT cells' layout.

Both fixes are in the ECO stage (``flow/eco.tcl``), which repairs the routed database on its
extracted parasitics. The default flow finishes from the router's database, and r09 did the same,
so its sign-off figures do not include the ECO.

Supply pins of the clock tree
-----------------------------

The first sign-off run of this database found 8,230 supply pins on no net: ``global_connect``
skips dont_touch cells, and every cell of the clock tree is dont_touch. The cells were placed on the
rails, so only the database's connectivity was wrong. Finishing now lifts the flag while it
connects the supplies and stops if a supply pin is left open, and the database was finished again
before the recorded sign-off run.

Detailed routing
----------------

The router took 144 minutes on eight threads and peaked at 37.4 GB on jemalloc. The first
iteration left 22,628 violations and the second 5,562. The third, which rips up only around
violations, left 4,336, mostly M3 spacing and end-of-line keep-out on M2 to M4. The fourth left
153, and the fifth none. No antenna rule exists in the kit, and ``check_antennas`` reports nothing.

Sign-off
--------

The full sign-off run on the final views took 52 minutes and ended SIGNOFF FAIL. Every group that
failed did so only on a pending row that was left from before routing, under which nothing failed
any more (r09_signoff_excerpt.txt). Those rows are removed. The groups with real misses came out
OPEN, and their items are the rows of signoff/pending:

=====================  ==========================================  ==========================
Item                   Figure                                      Limit
=====================  ==========================================  ==========================
setup, func, SS        -45.4 ps on 6 of 33,494 endpoints           0
hold, FF               +1.9 ps                                     0
slew, SS               12 pins at 0.331 ns                         0.32 ns
port skew, SS          115.6 ps (scan pin register)                50 ps
clock slew, TT         72.7 ps on 304 of 15,065 clock pins         60 ps
RTL comparison         5,107 of 14,230 registers unproved          all proved
static IR drop         4.17 mV, 0.60%                              2.4%
=====================  ==========================================  ==========================

Equivalence, the gate-level runs on both netlists from three random starts and from all ones,
crossings, DRC (100 of the die's 500 windows, as the command samples them), LVS, routing, power
and the die outline goals passed.

The ECO stage was tried on the routed database beside the sign-off run and did not complete. With
global-route estimates, repair_design stopped on a net whose guides missed a pin (RSZ-0074). With
placement estimates it inserted 366 buffers on 328 nets, and repair_timing then stopped with
GRT-0703 while incremental global routing was open. No repaired database exists yet.
