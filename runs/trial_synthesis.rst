.. ============================================================================
.. trial_synthesis.rst: cell counts at two label file depths
.. ============================================================================

=====================================
Run Record: Trial Synthesis and Depth
=====================================

1 Runs
======

Both runs synthesized the RTL of commit ed058da with ``make synth`` (Yosys 0.69, read_slang, the platform's speed
script for ABC, ASAP7 LVT first with SLVT allowed, SS Liberty, 1,111 ps clock). Only ``LABEL_DEPTH`` differed
(``BUILD=build/vg256`` and ``BUILD=build/vg192``). The counts are cells of the synthesized netlist, before scan
swap, placement and repair.

2 Cells by Unit
===============

The following table gives the cells of each unit at both depths, taken from the design hierarchy that Yosys prints
in ``synth.log``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - ``LABEL_DEPTH`` 256
     - ``LABEL_DEPTH`` 192
   * - Label file
     - 22,051
     - 17,198
   * - Propagation lanes, conflict merge, sweep control
     - 3,823
     - 3,823
   * - Compactor
     - 2,986
     - 2,460
   * - Association and accumulation
     - 4,027
     - 3,793
   * - Edge finder
     - 6,039
     - 6,097
   * - Edge writer
     - 3,698
     - 3,698
   * - Loader
     - 3,015
     - 3,017
   * - Dividers
     - 4,828
     - 4,828
   * - Result formatter and emit control
     - 2,655
     - 2,658
   * - Event sequencer
     - 2,292
     - 2,292
   * - Register port, registers, reset control
     - 1,400
     - 1,410
   * - Whole design, with group-stage glue, clock gates and top-level buffers
     - 60,856
     - 54,932

3 Decision
==========

The label file costs about 76 cells per entry (4,853 cells for 64 entries), against the plan's estimate of 100.
The rest of the design is larger than its estimate, mainly the edge finder (6,039 against a share of 8,000 with the
writer, which alone takes 3,698) and the dividers (4,828, pipelined to finish 64 vertices in 185 cycles). No depth
in the accepted range reaches 50,000 cells, and 192 comes nearest, so ``LABEL_DEPTH`` is set to 192. The maximum
number of tracks per event is therefore 192. No function was added or removed to move the count.

The label-loop stages were timed on the unit alone before this run (hierarchical netlist, resized, no wires). Their
arrival times were 625 ps (read), 669 to 771 ps (forwarding and compare), 397 ps (merge) and 442 ps into the entry
clock-gate enable, against 1,111 ps less uncertainty, setup and derate.
