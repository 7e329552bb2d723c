.. ===========================================================================
.. integration.rst
.. Datasheet of vfu_top for the SoC integrator
.. ===========================================================================

======================
Barcoo-VFU Integration
======================

``vfu_top`` is the Barcoo-VFU block as the SoC places it, a hard block in
ASAP7 that holds eight copies of the hardened slice ``vfu_slice`` in two
rows of four, with the front end and the register file in its west region
and the result and eviction merges in its east region. Its core runs on
``clk`` at 1.45 GHz and its AHB-Lite slave on ``hclk`` at 400 MHz. Two
revisions are built from one frozen netlist. Revision A has the full die,
and revision B, the shorter die of the late change, gives up a strip along
the north edge. The function, ports and registers are given in the
specification and the interface description. Revision A is signed off at
both levels on the current RTL (runs sign-off-slice-7 and sign-off-top-5,
top layout of run route-5), and so is revision B (runs
sign-off-slice-revb-4 and sign-off-top-revb-4, top layout of run revb-7).
The items still open are listed in section 9.

1. Block and views
==================

The views of a revision are written by ``make handoff REVISION=a`` or
``make handoff REVISION=b`` into ``build/handoff/a/vfu_top`` or
``build/handoff/b/vfu_top``. They are taken from the final layout where the
flow left it. For revision A that is the top of run route-5, and for
revision B the top of run revb-7, which holds the slice of run revb-6. A
missing layout stops the target rather than starting a layout run. The
files are listed below.

======================== ================================================ ===================
File                     Content                                          Read by
======================== ================================================ ===================
``vfu_top.gds``          layout of the top, the eight slices and their    GDS merge, DRC, LVS
                         standard cells
``vfu_top.lef``          abstract with the outline, the signal pins, the  floorplanner, placer,
                         M7 supply straps and obstructions on M1 to M7    router
``vfu_top.pins.csv``     one line a signal pin with its name, direction,  pin planning
                         edge, layer and the centre of its shape in um
``vfu_top_slow.lib``     timing model of the functional mode at SS        static timing
``vfu_top_typical.lib``  timing model of the functional mode at TT        static timing
``vfu_top_fast.lib``     timing model of the functional mode at FF        static timing
``vfu_top.v``            routed netlist of the top, with eight instances  gate-level timing,
                         of ``vfu_slice``                                 equivalence, LVS
``vfu_top_slow.spef``    parasitics of the routed top for SS              gate-level timing
``vfu_top_typical.spef`` parasitics of the routed top for TT              gate-level timing
``vfu_top_fast.spef``    parasitics of the routed top for FF              gate-level timing
``vfu_top.func.sdc``     constraints of the functional mode               gate-level timing
``vfu_top.shift.sdc``    constraints of the shift mode                    gate-level timing
``MANIFEST.sha256``      SHA-256 sum of each file above                   ``sha256sum -c``
======================== ================================================ ===================

The timing models are written from the routed netlist and the parasitics of
their corner with the functional constraints, leaving out the port drivers.
Their arcs run from the clock pins and already hold the clock tree's delay
and the top's derates of 5% on cell and net delays, so they are not derated
again. A model leaves out the path exceptions given with ``-through`` or
``-to``, so it can be tighter than the netlist. The shift mode has no model
and is timed from the netlist with its constraints. The three parasitics
files hold the same extraction, because the kit's extraction rules have one
model for every corner.

The netlist instantiates ``vfu_slice`` as a block. The slice's netlist,
parasitics and timing views are not in the folder, so a gate-level timer or
simulator of the top needs them from the slice's own build
(``make slice-gds slice-views``).

The constraints in the folder name the budget reference register of each
clock (section 3), where the project's own copies choose it through
sign-off's procedures, so any timer reads the same budgets. Their driving
cell carries no library name and is found in whichever corner's library is
read.

The payload banks (``fakeram_256x128``) and the table macros
(``fakeregfile_128x64``) are placed in the GDS as empty cells of those
names, because the kit gives them as abstracts only, and the SoC's GDS
merge must supply their layouts. The kit also gives both memories a typical
timing view only, which the flow uses at every corner. The slow and fast
timing of paths through the macros, the power and the IR drop rest on these
views and are estimates.

The manifest lists the twelve views with their sums. ``make handoff-check``
reads every view back: the manifest (each file listed, present and
unchanged, and no other file in the folder), the GDS header and its
structure ``vfu_top``, the abstract against the pin list, the netlist with
the parasitics of each corner in the functional mode and at FF in the shift
mode, and each timing model inside a wrapper with the top's ports, clocked
from the budget reference. ``make handoff-check-bad`` gives it a folder
whose fast model is cut short and one without the typical parasitics, and
must fail on both. Revision B's folder was built and read back on the
revb-7 layout, and every view passed (run revb-7). Revision A's folder was
built and read back on the route-5 layout, and every view passed (run
route-5).

2. Outline and pins
===================

2.1 Outline
-----------

The outlines of the two revisions are listed below, with the run that made
the top's layout. The slice is that of run route-2 in revision A and that
of run revb-6 in revision B. Revision B keeps the width and the south edge
and lowers the north edge by 24.84 um. Both outlines are derived in the
specification, sections 10.1 and 10.6.

========== ====================== ================ ==========
Revision   Die                    Area             Layout
========== ====================== ================ ==========
A          901.692 x 409.860 um   369,567 um2      route-5
B          901.692 x 385.020 um   347,169 um2      revb-7
========== ====================== ================ ==========

2.2 Signal pins
---------------

Each revision has 727 signal pins. Every pin is one shape 0.024 um wide and
0.5 um deep at the die edge, and the pin list gives its centre, 0.25 um
inside the edge. The pins of each edge are listed below, counted from the
pin lists of both revisions, which give the same counts.

====== ===== ==== === === ====================================== ====================
Edge   Layer Pins In  Out Ports                                  Span (um)
====== ===== ==== === === ====================================== ====================
West   M4    324  323 1   ``pix_*``                              y 3.996 to 356.700
East   M4    100  1   99  ``res_*``                              y 3.996 to 356.700
South  M5    172  98  74  ``ahb_*``, ``clk``, ``hclk``,          x 4.044 to 879.660
                          ``rst_n``, ``hresetn``, ``scan_*``
North  M5    131  1   130 ``evict_*``                            x 876.060 to 897.660
====== ===== ==== === === ====================================== ====================

The two pin lists were compared name by name. The 596 pins of the west,
east and south edges keep their layer and coordinates exactly in revision
B. The 131 north pins keep their layer, their x coordinates and their
order, and move down with the edge by 24.84 um, from y = 409.610 um to
y = 384.770 um. Runs revb-1 to revb-3 and revb-5 to revb-7 found the same with
``make compare-pins`` on the final DEFs. The name-by-name comparison of
the pin lists was made on the revb-2 layout's list.

2.3 Layers and supply
---------------------

The slices are routed on M1 to M6 and the top on M1 to M7, with rails on M1
and M2 and signals on M2 to M7. The abstract obstructs M1 to M7 over the
whole die, and the layout draws nothing above M7, so the SoC can route over
the block on M8 and above.

The block has one supply, VDD and VSS at the kit's 0.7 V. Its supply pins
are the top's M7 straps, 105 for VDD and 105 for VSS, each 0.544 um wide
and running the height of the die (y = 0.531 to 409.329 um in revision A,
to 384.489 um in revision B). The straps stand in pairs 0.096 um apart, one
pair every 8.658 um, with the first VSS strap at x = 1.972 um and the first
VDD strap at x = 2.612 um. That pitch puts 24 pairs between slice columns
(207.792 um) and one pair across each slice's centre line, which run grid-1
set to bring the top's static drop down (section 7). Below M7 the top
carries M5 and M6 straps on a 5.4 um pitch and M1 and M2 rails for its own
cells, and each slice's M6 straps are joined from the M7 straps that cross
it. The SoC connects VDD and VSS to the M7 straps from M8. The drops of
section 7 are counted from the M7 straps inward.

3. Port timing
==============

The external delays below come from the requirements and are those of the
interface description, section 2.6. An input delay runs from the launching
edge to the pin and an output delay from the pin to the capturing edge,
both against the port's own clock. Every minimum delay is 0 ps, so an input
may change at the edge, and the receiver of an output is taken to need no
hold time.

====================== ================================ ====== ============= ====== ======
Interface              Ports                            Edge   Clock         Input  Output
====================== ================================ ====== ============= ====== ======
Pixel input            ``pix_tdata``, ``pix_tvalid``,   west   ``clk``       275 ps
                       ``pix_tlast``, ``pix_tuser``
Pixel input            ``pix_tready``                   west   ``clk``              310 ps
Result output          ``res_tdata``, ``res_tvalid``,   east   ``clk``              345 ps
                       ``res_tlast``, ``res_tuser``
Result output          ``res_tready``                   east   ``clk``       345 ps
Eviction output        ``evict_data``, ``evict_valid``, north  ``clk``              310 ps
                       ``evict_last``
Eviction output        ``evict_ready``                  north  ``clk``       310 ps
AHB-Lite slave         ``ahb_*`` inputs                 south  ``hclk``      1.0 ns
AHB-Lite slave         ``ahb_hreadyout``,               south  ``hclk``             1.1 ns
                       ``ahb_hrdata``, ``ahb_hresp``
Scan, functional mode  ``scan_in``, ``scan_out`` 37:0   south  ``clk``       100 ps 100 ps
Scan, functional mode  ``scan_in``, ``scan_out`` 39:38  south  ``hclk``      100 ps 100 ps
Every port, shift mode all but the clocks and resets    all    shift clock   1.0 ns 1.0 ns
====================== ================================ ====== ============= ====== ======

The scan ports carry no data in the functional mode, where ``scan_en`` and
``scan_mode`` are 0, so their budget there is small. In the shift mode the
tester drives and samples every port at a fifth of the 5 ns period.

``rst_n`` and ``hresetn`` are asynchronous to both clocks. The wire from
each pin to the clear inputs of its reset synchronizer is bounded to one
core period (689.6 ps) in the functional mode and to one shift period
(5 ns) in the shift mode, without a hold check.

The budgets count from the clock at a reference register inside
``vfu_top``, not from the clock pin (the specification, section 10.4). For
each clock it is the register outside the slices and the macros whose clock
arrival on the extracted wires, midway between its early and late values,
lies nearest the mean arrival of those registers. The slices are left out
because the block's timing views and sign-off time each slice as a macro.
Sign-off chooses the register at each corner. The hand-off constraints name
one register for each clock, chosen over SS and FF together as the flow's
final stage does, and these are listed below. They have not been compared
with the registers that sign-off chose. The top's routed repair takes the
register nearest the mean at SS alone, as sign-off's setup check does
(run route-5).

======== ======== ======== =========================================================================
Revision Clock    Layout   Reference clock pin
======== ======== ======== =========================================================================
A        ``clk``  route-5  ``u_result_merge.g_entry[28].u_entry.key[58]$_DFF_P_/CLK``
A        ``hclk`` route-5  ``u_regfile.u_snapshot_send.u_acknowledge_sync.stage[0]$_DFF_P_/CLK``
B        ``clk``  revb-7   ``u_front.u_dispatch.record_south[534]$_DFF_P_/CLK``
B        ``hclk`` revb-7   ``u_regfile.free_class[0]$_DFFE_PP_/CLK``
======== ======== ======== =========================================================================

The SoC's clock tree should therefore treat the ``clk`` and ``hclk`` pins
as sinks whose insertion delay is the arrival at the reference register
(section 4), so that the neighbouring registers of the SoC are clocked
together with the reference. Note that the choice is fragile. In the slice,
about 1,240 registers lie within 0.5 ps of the mean at SS, and a change of
a few tenths of a picosecond in the clock tree moves the reference and the
output slacks by up to 5 ps (run timer-1). The top's registers have not
been examined in this way.

The block was timed with every input, the clock pins included, driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 6 fF, one receiver input
and about 30 um of wire. The neighbouring blocks must drive each input at
least as strongly, and load each output no more. Every port has its own
buffer at the boundary.

With these budgets revision A's top of run route-5 meets setup by 7.4 ps
at SS and hold by 5.7 ps at FF at sign-off in both modes (run
sign-off-top-5), and flat timing across both levels meets setup by 0.3 ps
(inside the slice) and hold by 7.2 ps (run route-5). Revision B's top of run
revb-7 meets setup by 8.4 ps at SS and hold by 2.3 ps at FF at sign-off in
both modes (run sign-off-top-revb-4), and flat timing meets setup by
2.9 ps and hold by 2.6 ps (run revb-7).

4. Clocks
=========

The two clocks are asynchronous, and every crossing between them lies
inside the block. Their pins are listed below. The capacitance and the
largest input transition that the model accepts are read from revision A's
slow timing model (route-5 layout). Revision B's ``hclk`` pin has 8.38 fF
in its slow model (revb-7 layout).

========== ================================ ===== ========= ======= ============== ========== ==========
Pin        Place                            Layer Function  Shift   Uncertainty,   Pin cap.   Largest
                                                  period    period  setup and hold            transition
========== ================================ ===== ========= ======= ============== ========== ==========
``clk``    south edge, x = 462.060 um       M5    689.6 ps  5 ns    20 and 8 ps    2.50 fF    319 ps
``hclk``   south edge, x = 33.804 um        M5    2.5 ns    5 ns    75 and 8 ps    1.47 fF    320 ps
========== ================================ ===== ========= ======= ============== ========== ==========

``clk`` lies in the middle of the central vertical channel (x = 456.084 to
468.072 um) and feeds an H-tree whose root stands at the crossing of the
central vertical and horizontal channels. The tree is built to hold the
slice clock pins and the top's port registers within 34 ps of their mean
arrival (the specification, section 10.4). ``hclk`` lies at the west end of the south edge beside the AHB-Lite pins
and feeds only the register file in the south-west corner, 130 registers
(run route-5). The constraints set no transition limit at the clock pins.
The sign-off slew limit of 320 ps applies to every pin.

In the shift mode both clock pins carry a 200 MHz shift clock with the
same uncertainty as in the functional mode.

The clock arrivals measured on the routed layouts (``make clock-skew``)
are listed below, midway between early and late arrival at the pin, in
the functional mode. The shift mode gives the same figures. Each slice's
own registers follow its clock pin by its insertion delay, about 220 ps at
SS and 147 ps at FF. Revision A's figures are those of its route-5 layout
and revision B's those of its revb-7 layout. In revision B every slice
clock pin has a buffer of its own beside it, and the two slices of the
west column are fed from the trunk's west arm in the central channel.

============================================ ======== =================== =================== ========
Group                                        Revision SS, mean and skew   FF, mean and skew   Run
============================================ ======== =================== =================== ========
Port registers of the top                    A        601.0 ps, 31.9 ps   408.2 ps, 33.4 ps   route-5
Slice clock pins                             A        371.1 ps, 28.5 ps   255.9 ps, 28.2 ps   route-5
Port registers of both levels                A        590.1 ps, 52.6 ps   401.5 ps, 47.9 ps   route-5
Port registers of the top                    B        569.8 ps, 24.8 ps   386.3 ps, 20.8 ps   revb-7
Slice clock pins                             B        336.6 ps, 22.1 ps   234.9 ps, 22.3 ps   revb-7
Port registers of both levels                B        557.4 ps, 48.7 ps   379.7 ps, 39.6 ps   revb-7
``clk`` at the budget reference register     A        604.3 ps            411.2 ps            route-5
``hclk`` at the budget reference register    A        114.0 ps            73.4 ps             route-5
============================================ ======== =================== =================== ========

In revision A every pin of these groups lies within 34 ps of its group's
mean, the worst by 30.5 ps (a port register of ``u_slice0`` in the group of
both levels, at SS). In revision B the worst lies 27.2 ps from its mean
(a port register of the front end in the group of both levels, at SS). The
timing models hold the insertion delay in their arcs, so the integrator
balances ``clk`` only to the pin.

5. Resets
=========

Both resets are active low and assert asynchronously. Each passes through a
two-flop reset synchronizer with asynchronous clear in its own domain,
followed by two flops without a reset, whose output is the synchronous
reset of the domain. The core reset reaches each slice through one register
in every slice of its row. The minimum lengths of the specification,
section 8.2, are listed below.

=========== ======== ========================== =============================
Pin         Domain   Minimum low time           Place
=========== ======== ========================== =============================
``rst_n``   ``clk``  16 ``clk`` cycles          south edge, x = 34.428 um
``hresetn`` ``hclk`` 8 ``hclk`` cycles          south edge, x = 34.092 um
=========== ======== ========================== =============================

Each clock must run while its own reset is low, because every flop outside
the two synchronizers is reset synchronously, apart from the AHB-Lite ready
flop and the enables of ``res_tvalid`` and ``evict_valid``. Those three take
the pins directly, so ``ahb_hreadyout`` is high and both valids are low from
the fall of their reset pin. After a core reset the pixel
input stays closed until the core has received a configuration snapshot, so
``hclk`` must run then too.

The map DMA and the result sink must be reset with ``rst_n``, and neither
may be reset alone while the block runs (the interface description,
section 7). A core reset can end a brick before ``evict_last`` and drops the
results of the beats in flight, and a sink that stayed out of reset would
join the cut brick to the next one. The pixel source need not be reset with
``rst_n``, but should restart with a header. The AHB-Lite master and its
interconnect are reset with ``hresetn``. The state of each port during and
after each reset is given in the specification, section 12.

In the shift mode ``scan_mode`` bypasses the synchronizers, and the tester
changes ``rst_n`` and ``hresetn`` only between patterns.

6. Scan
=======

The block has two modes, func and shift. In shift both clock pins carry the
200 MHz shift clock and ``scan_en`` and ``scan_mode`` are 1. Every flop is a
scan flop except those of the two reset synchronizers and the three flops
that a reset pin sets or clears directly, and the clock gates
take their test enable from ``scan_en``. In the functional mode ``scan_en``
and ``scan_mode`` must be tied to 0. The pins are listed below.

============= ==== ===== ================================================
Pin           Dir  Width Function
============= ==== ===== ================================================
``scan_en``   in   1     shift enable, 0 in the functional mode
``scan_mode`` in   1     1 throughout test, 0 in the functional mode
``scan_in``   in   40    chain inputs, south edge, x = 35.340 to 668.652 um
``scan_out``  out  40    chain outputs, south edge, x = 35.628 to 879.660 um
============= ==== ===== ================================================

Each slice has four chains, and the top has six ``clk`` chains and two
``hclk`` chains of its own, so 8 x 4 + 6 + 2 = 40 chains in all, which
matches the 40 scan inputs and 40 scan outputs in the pin lists of both
revisions. The chains are assigned to the bits as listed below, with s the
slice number and j the chain of that slice.

============ ========= ============================================
Bits         Clock     Chain
============ ========= ============================================
4s + j       ``clk``   chain j of slice s (``u_slice0`` to
                       ``u_slice7``)
37:32        ``clk``   top chains 0 to 5
39:38        ``hclk``  top chains 6 and 7
============ ========= ============================================

The project's scan check shifted through all 40 chains, 129,057 flops, on
the final netlists of run route-5. Revision B keeps revision A's chains and
their order (runs revb-1 to revb-7), and the same check shifted through all
40 chains, 129,057 flops, on its revb-7 layout (run revb-7). In the shift
mode flat timing met setup by 199.1 ps at SS and hold by 7.2 ps at FF on
revision A's route-5 layout, and setup by 170.4 ps and hold by 2.6 ps on
revision B's revb-7 layout.

7. Power
========

Each slice draws 93.6 mW on the workload, macros included (run
sign-off-slice-7 on the route-2 slice), against the plan's estimate of 50
to 65 mW. The sign-off command reads power at TT (run sign-off-slice-1).
The top's sign-off draws that load for each slice at the middle of the
slice's M6 supply straps when it reads the static drop (runs sign-off-top-3
and grid-1). The power comes from a simulation of the workload without cell
delays, and the macros' share from the fixed loads of 2.5 mW a payload bank
and 1.2 mW a table macro that the slice's sign-off adds, so every figure in
the table below is an estimate.

=============================================== ================== ================================
Figure                                          Power              Run
=============================================== ================== ================================
Slice, on the workload                          93.6 mW            sign-off-slice-7
Whole block, revision A, route-5 layout         784.8 mW           sign-off-top-5
Slice, revision B, on the workload              94.1 mW            sign-off-slice-revb-4
Whole block, revision B, revb-7 layout          789.4 mW           sign-off-top-revb-4
=============================================== ================== ================================

The static IR-drop limit is 3% of the supply on each rail, shared equally
between the two levels, 1.5% inside a slice and 1.5% at the top, because
the drops of the two levels add (the specification, section 10.5). The
measured drops are listed below.

===================== ======== ================== ================== ============================
Level                 Share    VDD                VSS                Run
===================== ======== ================== ================== ============================
Slice                 1.5%     0.72%              0.73%              sign-off-slice-7
Top                   1.5%     1.10% (7.70 mV)    1.29% (9.05 mV)    sign-off-top-5
Sum                   3%       1.82%              2.02%
===================== ======== ================== ================== ============================

Before run grid-1 aligned the M7 pairs with the slices' centre lines, the
top's drop was 2.06% on VDD and 2.11% on VSS (run sign-off-top-3). The
top's drop is set by the via array and the short M6 stub at each slice's
centre, about 3 mA each. Revision B's slice drops 0.72% on VDD and 0.74%
on VSS (run sign-off-slice-revb-4), and its top 0.95% on VDD and 1.24%
on VSS on the revb-7 layout (run sign-off-top-revb-4), at the clock
buffers on the east edge of the channel between ``u_slice0`` and
``u_slice1``. The sums are 1.66% and 1.99%.

8. Throughput
=============

Each slice is built with one update lane. The first synthesis gave 42,640
cells a slice with one lane and 59,672 with two, against the plan's
estimate of 36,000, so one lane was chosen (run synth-1). The block
therefore holds eight update lanes and 80 SRAM macros (eight payload banks
and two table macros a slice) instead of the plan's 96. The figures of the
bench runs are listed below.

====================================== ============== ============= ====================
Figure                                 Measured       Limit         Run
====================================== ============== ============= ====================
Pixels per cycle on the workload       0.8266         at least 0.55 sign-off-slice-7,
                                                                    gate-level run workload
Pixel rate at 1.45 GHz                 1.20 Gpixel/s
Bricks allocated a pixel (workload)    0.0821         below 0.11    sign-off-slice-7
Latency of beats without stalls        27 cycles      at most 27    sign-off-slice-7,
                                                                    gate-level run latency
====================================== ============== ============= ====================

With one lane a slice, pixels per lane cycle and pixels per cycle are the
same figure. A beat that allocates a brick meets the allocator's three
steps and can meet a bank closed by an initialization word, both stall
events, and its latency is not bounded by a test (section 9).

9. Open items
=============

The items of the pending list of sign-off and of the open list in the
Barcoo-VFU overview (section Status) are listed below, with the figure and
the run behind each.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Run
   * - Whole sign-off run of revision A's top on the repaired RTL
     - Closed. SIGNOFF PASS with setup +7.4 ps, hold +5.7 ps, IR drop
       1.10% and 1.29%, and block power 784.8 mW.
     - sign-off-top-5
   * - Whole sign-off run of revision B's top on the repaired RTL
     - Closed. SIGNOFF PASS with setup +8.4 ps, hold +2.3 ps, IR drop
       0.95% and 1.24%, and block power 789.4 mW.
     - sign-off-top-revb-4
   * - Placed timing of the top
     - -91.3 ps at SS in the placement stage, against -35 ps. The routed
       top closes.
     - route-5
   * - Fall of the output valids after ``rst_n``
     - About 1.2 ns at SS from the pin to the enables in the east region,
       bounded at two core periods.
     - route-5
   * - Routed slack of the slice in the flow's own timer
     - Setup -4.1 ps at SS on ``scan_out[2]`` and ``credit_out[6]``, hold
       +0.9 ps at FF, where sign-off's timing of the same layout passes at
       +5.4 ps and +8.3 ps. On those two ports sign-off reads +17.0 ps and
       +22.6 ps of setup, because the flow's timer takes the reference
       register's arrival differently. A flow change that brings the ports
       within 1.8 ps of sign-off is proposed and not applied.
     - route-2, timer-1
   * - CPU time of the testbench
     - The twelve runs took 53 s with the machine shared with layout runs,
       against the 40 s budget, and 37.3 s with it otherwise idle.
     - sign-off-slice-7, sign-off-top-revb-4
   * - Hold margin of revision B's top
     - 2.3 ps at FF on a scan path between two dispatch record registers,
       against revision A's 5.7 ps. It meets the limit.
     - sign-off-top-revb-4
   * - Revision B in continuous integration
     - Continuous integration builds revision A only. Revision B is built
       with ``make REVISION=b`` after revision A.
     - none
