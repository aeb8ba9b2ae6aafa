Lyttelton-EBR
=============

Lyttelton-EBR is the event-buffer router of a Level-1 correlator chip, built in ASAP7 for 1.06 GHz.
It routes six sector streams of 64-bit objects and one muon stream into eight eta-phi regions, buffers each region's objects for one event in double-buffered SRAM banks, and sends every region's event on four lanes in a fixed 64-cycle slot.
The top level ``ebr_top`` holds four identical hardened partitions ``ebr_partition``, each of which owns two regions.

The documents are:

* Lyttelton-EBR Specification, the plan with its floorplan, clocking, sizes and margins
* Lyttelton-EBR Interface, the ports, registers and timing seen from outside
* Design Review, the faults found in the plan and their fixes
* Verification, the testbench, the reference model and the assertions
* Lyttelton-EBR Integration, the outline, pins, clocks, budgets, resets, scan, supply and hand-off views that chip integration needs, and the open items
