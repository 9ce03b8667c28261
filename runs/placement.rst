.. ============================================================================
.. placement.rst: first placements at both label file depths
.. ============================================================================

================================
Run Record: First Placements
================================

1 Runs
======

Run P1 placed the design at ``LABEL_DEPTH`` 256 with the flow of commit 4f4cfef, and run P2 placed it at 192 with
commit c25c655 (``make place congestion``, 8 and 7 threads). Both start from the synthesized netlist, remove the
synthesis buffers, swap every flip-flop but the four reset synchroniser flip-flops to SDFHx1, derive the outline
from the measured area at 52% utilization, and place with ``repair_design`` and ``repair_timing`` at SS with the
functional constraints. Timing uses placement parasitics and ideal clocks. The scan chains are not stitched yet.

2 Results
=========

The following table compares the two placements. The label region density is the area of the standard cells
placed inside the label file's region over the region's area, read from ``place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - P1 (256)
     - P2 (192)
   * - Core, um
     - 289.44 x 72.36
     - 276.48 x 69.12
   * - Utilization at floorplan, after placement
     - 51.6%, 56%
     - 52.3%, 56%
   * - Label region, share of the length
     - 22.8%
     - 18.9%
   * - Label region density after placement
     - 74.1%
     - 74.0%
   * - WNS, TNS at SS
     - +4.72 ps, 0
     - +2.70 ps, 0
   * - Worst slack, loop cycle 1 (read)
     - +18.8 ps
     - +118.3 ps
   * - Worst slack, loop cycle 2 (forwarding and compare)
     - +5.1 ps
     - +6.2 ps
   * - Worst slack, loop cycle 3 (merge)
     - +40.5 ps
     - +27.7 ps
   * - Worst slack, loop cycle 4 (write and entry clock gates)
     - +74.4 ps
     - +292.2 ps
   * - Global-route overflow (trial route, 25% layer derating)
     - 0
     - 0

The last lines of ``place.log`` of P2 read::

    worst slack max 2.70
    tns max 0.00
    Design area 10797 um^2 56% utilization.
    label loop read     worst slack    118.3 ps over 64 endpoint cells
    label loop compare  worst slack      6.2 ps over 68 endpoint cells
    label loop merge    worst slack     27.7 ps over 68 endpoint cells
    label loop write    worst slack    292.2 ps over 1728 endpoint cells

3 Congestion
============

The picture ``place_congestion.png`` shows P2 under the routing congestion of a trial global route. The label
region on the left is the most crowded area, as the plan expected, and the trial route has no overflow there. The
edge banks' pin channels and the track buffers' west sides are the next most used. The first placement therefore
needs no change of the floorplan before the clock tree.

4 Not Checked
=============

Placement timing has no clock tree and no extracted parasitics, and hold was not repaired at this stage. Those figures
come from the clock-tree and routing stages.
