.. ============================================================================
.. release_1_6.rst: functional ECO for the STATUS cover, release 1.6
.. ============================================================================

==============================================================
Run Record: Functional ECO for the STATUS Cover, Release 1.6
==============================================================

1 The Change
============

``STATUS`` read 0 for a few core cycles while an event passed from S1 to S2 and from S2 to S3, although the
interface specification, section 5.2, has the counts complete whenever ``STATUS`` reads 0. Between the stages
the event sits in the sequencer: after S1's done pulse in ``waiting_valid`` and then ``group_start`` until S2
is busy, and after S2's done in ``handoff_valid`` and then ``emit_start`` until the result formatter leaves
idle. No busy flag covered those registers. The sequencer now gives ``group_waiting`` (``load_done``,
``waiting_valid``, ``group_start``) and ``emit_waiting`` (``handoff_valid``, ``emit_start``), which the top
ORs into the group and emit busy inputs of the registers (commit 0687ac4). Section 5.2 now says which bit
covers an event between stages, and the specification's change record has release 1.6.

Run B4 is the bench run ``status_handover`` (commit cc0a2c0): one event of 81 tracks, sent alone 97 times.
After a measuring pass, each pass moves the event's start by one core cycle against a fixed register read, so that one ``STATUS`` read is served in
each of the 48 cycles of a window over the S1 to S2 hand-over (end beat + 4 to + 51) and of one over the S2
to S3 hand-over (header - 24 to + 23), and the run fails if a cycle of either window has no read. A
``STATUS`` of 0 fails unless ``EVENT_COUNT``, read after it, counts every event sent and the event's last
result word was already transferred. On release 1.5's RTL it failed::

  BENCH ERROR at 15248.475 ns: event 23: STATUS read 127 cycles after the start beat is 0, but EVENT_COUNT read after it is 23 with 24 events sent
  BENCH ERROR at 45218.370 ns: event 71: STATUS read 445 cycles after the start beat is 0, but its last result word was transferred 516 cycles after the start beat
  BENCH FAIL: 6 errors in test=status_handover

with zero reads at offsets 127 and 128 (S1 to S2) and 445 and 446 (S2 to S3; the header left at 447, so
only the last-word check saw them). On the changed RTL ``signoff run ... --only bench`` passed 15 of 15 items
(all eleven runs; 843 cycles per event as before). The run takes about 3 s of the bench's 40 s budget.

2 The Flow
==========

``rtl/`` holds release 1.6's function and ``eco/status_busy.patch`` its change. Release 1.5's synthesis
reverses that patch on copies of ``rtl/event_sequencer.sv`` and ``rtl/vertex_grouper.sv``, and the base
synthesis reverses it and then ``eco/padding_code.patch``, so the stages of releases 1.4 and 1.5 build from
their own RTL. On a scratch build both syntheses were byte for byte those of commit 2556610. The functional ECO
stage is one make macro, used for release 1.5 (``build/vertex_grouper/function_eco``, on release 1.4's final
database) and for release 1.6 (``build/vertex_grouper/status_eco``, on release 1.5's), and its register compare
is a step of its own that needs no layout.

The change crosses module boundaries: the sequencer gains two outputs, and the top joins them into the
registers' busy inputs. ``eco_compare.py`` handled a change inside one leaf module only, so it now cuts each
instance of another module like a register, allows new output ports, pairs registers that synthesis numbered
anew, and lists as changed every register that a changed instance pin reaches before the next register
(commit feb4d22). Between release 1.5's synthesis and release 1.6's, 13 modules differ in text, because
synthesis of the whole design placed some logic of the label file, loader, compactor and lanes differently.
ABC proved 12 of them equal as a whole, and the per-output proofs of the top gave::

  vertex_grouper: 180 outputs proved (6 ports, 0 registers), 2 differ
  pin sub_registers_emit_busy_in
  pin sub_registers_group_busy_in
  register registers/response_data[2]$_SDFFCE_PP0P_
  register registers/response_data[1]$_SDFFCE_PP0P_
  renamed sequencer/_3536_ from sequencer/_3526_

in 3 min 27 s. The renumbered register is bit 0 of the sequencer's start count. On the syntheses of releases
1.4 and 1.5 the compare gave release 1.5's six formatter registers, as before, in 40 s. With per-output SAT
proofs alone the compactor took 3 to 4 minutes, and one Yosys SAT proof of the whole label file had not ended
after 5 minutes, where ABC took 5 seconds.

3 The Plan on a Stand-In Base (SP1)
===================================

The plan needs the base's netlist, and no layout of release 1.5 was yet built on this machine, so
``eco_plan.py`` ran with release 1.5's synthesis netlist as a stand-in base (same module logic, no placement,
no repair buffers). With uniform patterns it stopped::

  eco_plan: registers/response_data\[2\]$_SDFFCE_PP0P_ already has its new next state

because the two registers change only on a read of ``STATUS``, a 16-bit address compare that uniform patterns
meet once in 65,536, so the new data net matched the old one on every pattern. The release 1.6 stage now
simulates biased patterns (commit 7a763de: four times as many, a quarter uniform, half with ones at 1 in 8, a
quarter with zeros at 1 in 8); release 1.5's stage keeps uniform patterns with the values of before. On the
stand-in base the plan then gave::

  eco_plan: 2 registers, 14 cells to add, 9 dead cells, 25 base nets used

The 14 cells are the read path of bits 1 and 2 and the ORs of the hand-over registers; each of the 25 base
nets used was proved over its support (20 inputs at most). With the new nets, the 30 base nets that gain or
lose a pin and the 9 dead gates' outputs, 53 nets would change. ``signoff/vertex_grouper.toml`` takes its
except list and goals (14 cells added, 53 nets rerouted, no cell moved) from this plan. The stage's own plan
runs on release 1.5's final database, whose netlist holds the layout's repair buffers and resized cells, and
its figures can differ.
