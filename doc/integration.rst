cfc integration notes
=====================

The cfc block is delivered to chip integration as a hard macro with an
L-shaped outline, and each of the processor's eight cores carries one. It
comes in two revisions. Stepping A is the base layout. Stepping B is an ECO
on that layout with tighter hold and transition limits, and keeps the RTL,
the clock tree's cells and wires, the macros, the flops, the pins and the
wires of every net it did not change of stepping A. The ports
and registers are specified in the interface specification, and the design
in the block specification.

Unless a figure names another run, stepping A's figures come from run
11_route (runs/11_route.rst), built by ``make final THREADS=8`` from an
empty build folder and signed off in stepping A by ``signoff run
signoff/cfc.toml --record`` (SIGNOFF PASS), and its views as ``make views``
built them from that run's final database (``make views-check`` passed).
Stepping A of run 11 and stepping B of run 11_stepping_b are release 1.2
(commit ef42ff2, runs/release_1.2.rst).

Views
-----

``make views`` writes the views of stepping A into ``build/cfc/views``, and
``make views-b`` those of stepping B into ``build/cfc_b/views``, each from
its own final database and constraints. ``make views-check`` and ``make
views-check-b`` check them. ``make signoff`` builds and checks both sets.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``cfc.gds``
     - Layout. The 11 SRAM cells are empty, since the kit's fakerams have no
       layout.
   * - ``cfc.lef``
     - Abstract with the pins and with obstructions on every layer over the
       L. ``SIZE`` is the bounding box, and the notch has no obstruction.
   * - ``cfc_ss.lib``, ``cfc_tt.lib``, ``cfc_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.7 V, 25 C) and FF (0.77 V, 0 C), in ps and fF. VDD and VSS are
       pg_pins.
   * - ``cfc_ss.spef``, ``cfc_tt.spef``, ``cfc_ff.spef``
     - Parasitics of the routed block.
   * - ``cfc_func.sdc``, ``cfc_shift.sdc``
     - The block's constraints of each mode as the timer read them, port
       drivers and loads included, in ps and fF.
   * - ``cfc_views.sdc``
     - The functional constraints that the timing models were written from,
       which are ``cfc_func.sdc`` without the port drivers.
   * - ``cfc.v``
     - Netlist without supply ports, tap and filler cells.

Each timing model is written in a session with only its own corner's
libraries, because a session with several corners gives every model the slow
corner's clock-to-output. The models carry no port drivers, because the
timer counts a port's driving cell into every arc that starts at the port,
and the clock port's into every arc of the block. On run 7 at SS, the
BUFx4_ASAP7_75t_R on the clock ports added 12 to 29 ps to every clock
insertion, clock-to-output and hold arc, and those on the data inputs took a
further 5 to 22 ps off the hold arcs. The parent times its own drivers into
the pin capacitances of the models.

The arcs are nominal. The models carry no on-chip variation, so the parent
derates the block as one cell. Only the functional mode is modelled, with
``scan_en`` at 0, and shift mode is timed from ``cfc_shift.sdc`` on the
netlist and parasitics.

The kit's extraction rules hold a single process corner, so the three SPEF
files hold the same nominal parasitics, and no corner has its maximum or
minimum RC.

Outline and pins
----------------

The bounding box is 218.16 x 136.08 um. The notch for the core's L2
controller takes its northeast corner, 75.60 x 54.00 um from
(142.56, 82.08) um. The abstract obstructs M1 to M9 over the L and leaves the
notch free on every layer. A placer that blocks a macro's whole ``SIZE``
leaves the notch empty, so the parent must allow its own cells there.
Signals of the block route on M1 to M7, and M8 and M9 carry only its grid.

The table below is generated from the abstract and the DEF of run 11 by
``make pin-table`` (``scripts/pin_table.py``), which fails if the two
disagree. Positions are the pins' lower edges, in um from the south-west
corner of the bounding box, along y on the west edges and along x on the
south edges. Every signal pin is 0.192 um deep.

.. include:: integration_pins.inc

Clocks
------

The two clocks are asynchronous to each other, and every crossing between
them goes through the block's own synchronizers. ``clk_fab`` must not run
slower than the interface specification (Resets) allows. Each clock drives its
own tree from its port. The SRAMs' clock pins sit on an early branch of the
``clk_nest`` tree.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 18 14 28

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
     - Pin capacitance at SS
     - Insertion at SS, TT, FF (earliest to latest register)
   * - ``clk_nest``
     - 1,111 ps (900 MHz)
     - 10 ns
     - 30 ps, 5 ps (stepping B 10 ps)
     - 9.42 fF
     - 229 to 335 ps, 171 to 251 ps, 137 to 204 ps
   * - ``clk_fab``
     - 3,333 ps (300 MHz)
     - 10 ns
     - 100 ps, 5 ps (stepping B 10 ps)
     - 3.84 fF
     - 114 to 122 ps, 85 to 90 ps, 68 to 72 ps

The insertion is the models' ``min_clock_tree_path`` and
``max_clock_tree_path``. The port budgets below count from the mean clock
arrival at the block's registers, so they hold when the parent clocks its
registers on these interfaces at that arrival, one insertion delay after the
edge at the block's clock pin.

Resets
------

``rst_nest_n`` and ``rst_fab_n`` are active low. Each is asserted
asynchronously and released through a synchronizer of its own domain, and
each needs its clock running while it is low. The parent brings the block up
as follows.

#. Start both clocks.
#. Hold both resets low for at least the minimum width of each, as given in
   the interface specification (Resets).
#. Release them in either order.
#. Send the first operation once ``iss_ready`` is 1, and start the first AHB
   transfer once ``ahb_hready`` is 1. A register access ends with ERROR until
   the nest domain has left reset and the crossing is idle again.

Either reset may later be asserted alone, or both together in any order. The
parent must keep these rules of the interface specification.

* After ``rst_nest_n`` falls, the L2 delivers no beat of a request that it
  took before ``rst_nest_n`` rises again.
* ``rst_fab_n`` also resets the AHB master, which drives ``ahb_htrans`` IDLE
  while ``rst_fab_n`` is low.

Both reset inputs are timed to their own clock, release included, with the
budgets of the table under Port timing.

Power
-----

VDD and VSS are the block's only supplies. Their pins are the M9 straps of
the table above, 1.6 um wide, ten of each net, every 21.6 um, with VSS and
VDD 10.8 um apart. The straps east of x = 142.56 um end below the notch.
The parent's M9 grid must meet them at the same pitch and offset, or stop at
the block's edge, since the abstract obstructs M8 and M9 elsewhere over the
L.

The block's share of static IR drop is 3% of the supply per rail (19 mV at
0.63 V), from its M9 pins to its cells. The drop of the parent's grid up to
those pins adds to it, so the parent holds its own grid to the chip's limit
less this 3%. The block is analysed with the power of the testbench's
workload and 3 mW for each 256x128 SRAM and 1.5 mW for each other SRAM on
top of their Liberty power, so the figures are estimates (see Estimates).
Run 11_route read 1.49% on VDD and 1.58% on VSS at sign-off, with 62.4 mW on
the workload, 51.2 mW of it in the SRAMs (28.7 mW of Liberty power in
sign-off's instance table and the 22.5 mW above).

Port timing
-----------

Each interface leaves the parent the external delay below, counted from the
mean clock arrival at the block's registers, with the block's inputs driven
by a BUFx4_ASAP7_75t_R and 5 fF on each of its outputs. Every output comes
from a flop, and every input goes into a register before any logic that is
not part of a handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Ports
     - Clock
     - Functional mode, input and output delay
     - Shift mode, input and output delay
   * - L2 (``l2_``)
     - ``clk_nest``
     - 400 ps
     - 3 ns
   * - Core issue (``iss_``)
     - ``clk_nest``
     - 550 ps
     - 3 ns
   * - Store queue (``sq_``)
     - ``clk_nest``
     - 500 ps
     - 3 ns
   * - AHB-Lite (``ahb_``)
     - ``clk_fab``
     - 1.3 ns
     - 3 ns
   * - ``rst_nest_n``, ``scan_en``, scan chains 0 to 10
     - ``clk_nest``
     - 333 ps (30% of the period)
     - 3 ns
   * - ``rst_fab_n``, scan chain 11
     - ``clk_fab``
     - 1 ns (30% of the period)
     - 3 ns

The timing models give the arcs below, the worst of each interface, counted
from the clock edge at the block's clock pin, so they include the insertion.
Clock-to-output is read at 5.76 fF, the table point nearest the 5 fF load.
The 49 outputs that are constant by design (``sq_data[127:88]``,
``sq_par[15:11]`` and ``ahb_hrdata[31:28]``) have no arc.

.. list-table::
   :header-rows: 1
   :widths: 26 15 15 15 14 15

   * - Ports
     - Clock to output, SS
     - Clock to output, FF
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - L2
     - 478 ps
     - 270 ps
     - 94 ps
     - 215 ps
     - 139 ps
   * - Core issue
     - 471 ps
     - 265 ps
     - 25 ps
     - 207 ps
     - 136 ps
   * - Store queue
     - 503 ps
     - 273 ps
     - 25 ps
     - 201 ps
     - 133 ps
   * - AHB-Lite
     - 289 ps
     - 158 ps
     - 307 ps
     - 53 ps
     - 41 ps
   * - ``rst_nest_n``
     -
     -
     - -169 ps
     - 190 ps
     - 127 ps
   * - ``rst_fab_n``
     -
     -
     - -15 ps
     - 31 ps
     - 30 ps
   * - Scan chains 0 to 10
     - 541 ps
     - 316 ps
     - -130 ps
     - 221 ps
     - 136 ps
   * - Scan chain 11
     - 254 ps
     - 139 ps
     - -18 ps
     - 48 ps
     - 38 ps

``make views-check`` prints these figures for every corner, and the table
gives stepping A's views of run 11 (half picoseconds rounded up). Inside the
block, sign-off of run 11 read +7.2 ps of setup slack at SS and +10.6 ps of
hold slack at FF, with a worst data slew of 128.5 ps. The slacks are
estimates (see Estimates).

Scan
----

The block has 12 scan chains, each within one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. Shift mode holds ``scan_en`` at 1, which
also opens every clock gate, and runs both clocks at 100 MHz. A capture cycle
is a functional cycle with ``scan_en`` at 0. The scan flops have only an
inverting output, so a chain of an odd number of flops shifts out the
complement of what was shifted in. The 14 synchronizer flops are not
scanned. The counts below are those of ``make scan-flush`` on the netlist of
run 11, which shifted a pattern through every chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Scan flops
     - Shifted out
   * - 0, 3 and 7
     - ``clk_nest``
     - 519 each
     - inverted
   * - 1, 2, 4 to 6, 8 to 10
     - ``clk_nest``
     - 520 each
     - as shifted in
   * - 11
     - ``clk_fab``
     - 74
     - as shifted in

Steppings
---------

Stepping B differs from stepping A in its limits and in the ECO that meets
them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Stepping A
     - Stepping B
   * - Hold uncertainty, both clocks and modes
     - 5 ps
     - 10 ps
   * - Maximum transition on data nets
     - 150 ps
     - 100 ps
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/func_b.sdc``, ``constraints/shift_b.sdc``
   * - Limits
     - ``signoff/cfc.limits.toml``
     - ``signoff/cfc_b.limits.toml``
   * - Build folder
     - ``build/cfc``
     - ``build/cfc_b``
   * - Layout, netlist, SPEF and timing models
     - base
     - base with added and resized buffers and cells
   * - RTL, clock tree cells, SRAMs, flops, pins, abstract and scan chains
     - base
     - unchanged
   * - Clock pins over 100 ps
     - none needed (150 ps limit)
     - none: the clock stage of the base feeds the key store SRAMs' clock
       buffers through repeaters, so no clock pin ends a long tap net
   * - Wires
     - base
     - the base's on every net the ECO did not touch, clock nets included
       (831 of 831 clock nets' shapes and vias as in the base, ``make
       eco-check``); 424 nets routed again (401 touched by the repair or
       split by the ECO, 23 held nets in a marker of an earlier route
       pass), of which sign-off counts 419 with other wires than the
       base's.

Every other limit, clock and budget is the same in both steppings.
Stepping B's figures come from run 11_stepping_b (runs/11_stepping_b.rst),
the ECO of ``make stepping-b THREADS=8`` on run 11, signed off by ``signoff
run signoff/cfc_b.toml --record`` with SIGNOFF PASS: setup +10.2 ps at SS,
hold +4.1 ps at FF with 10 ps of uncertainty, worst slew 95.1 ps, 153 cells
added and 4 moved against the base (0.34% of 46,149), IR drop 1.49% on VDD
and 1.58% on VSS, 62.5 mW. ``make views-b`` builds its views from that
database and ``make views-check-b`` checks them (both passed). Against
stepping A's views of run 11, the 144 figures on the 78 lines that the
views check prints differ by at most 11.8 ps, in the store queue's setup
(13.5 ps in stepping B against 25.3 ps at SS); every other figure differs
by at most 5.1 ps. Integration should read stepping B's own views rather
than take stepping A's.

Estimates
---------

The kit's SRAMs (fakerams) have a typical timing view only and an abstract
without layout. The figures below rest on them and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - What rests on the SRAMs
   * - Setup and hold slack inside the block at every corner
     - The SRAMs' typical timing, derated by 10% at every corner.
   * - ``clk_nest`` insertion at every corner
     - The earliest clock pins are the SRAMs', and their load comes from
       their typical view.
   * - Power and IR drop
     - The SRAMs' typical power plus the macro powers of the limits.
   * - The layout (``cfc.gds``)
     - The SRAM cells are empty, so DRC and LVS inside them, and the
       abstract's obstructions over them, rest on their LEF.

No port arc of the timing models passes through an SRAM, so the
clock-to-output, setup and hold figures above do not rest on the typical
view.

Derivative cfc64
----------------

A derivative for cores whose sort keys are at most 64 bytes, cfc64, is in
layout (doc/plan.rst, Derivative cfc64); its views and its notes follow with
its release. Its top cell and module are named ``cfc``, as in both steppings,
so that the testbench and the sign-off's crossing entries name the same
objects as the hand-off. A chip that carries cfc64 beside cfc must rename
one of the two cells, with its views, before they are read together.
