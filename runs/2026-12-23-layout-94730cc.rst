Layout of 94730cc at both grades
================================

``94730cc`` mends six faults seen at the pins: short read completions of 17 to 32 bytes, stale bytes in the last flit of memory writes, completions written after the link became active following a cold restart, receive stamps lost under overload, the rate when frames change queue, and the link that never recovered from a DOWN taken at the retrain limit. The rate mend keeps four descriptor requests in flight per engine and adds about 1,100 LUT4, so the netlist grew from 79 % of the LUT sites (``f271710``) to 81 %. Before it was synthesized, three trials on the netlist of ``f271710`` looked for a quicker route at that fill.

Trials on the netlist of f271710
--------------------------------

``f271710`` had finished routing on one of eight seeds within 7,300 s (``2026-12-22-grade7-closure.rst``). Each trial below was stopped when the layout of ``94730cc`` started, and none finished.

.. list-table::
   :header-rows: 1

   * - Trial
     - Fill
     - State when stopped
   * - router2 with three threads, grade 7 seed 4
     - 79 %
     - iteration 14, 30,944 overused wires, rising from 23,225 at iteration 9
   * - router2 with three threads, grade 8 seed 3
     - 79 %
     - iteration 8, 36,321 overused wires
   * - heap placer with ``--placer-heap-beta 0.7``, router1, grade 7 seed 1
     - 79 %
     - 118,574 arcs left after 3,193 s of routing
   * - static placer without the hold buffers, router1, grade 7 seed 1
     - 78 %
     - 47,349 arcs left after 2,708 s of routing
   * - static placer without the hold buffers, router1, grade 7 seed 4
     - 78 %
     - 61,902 arcs left after 2,857 s of routing

router2 raised its overuse from one iteration to the next, and the heap placer with a lower density limit left more than twice the arcs of the static runs at the same time, so neither was taken. Dropping the 929 hold buffers lowered the fill by one point, but it would leave unbuffered the flop-to-RAM inputs that missed hold on ``ab69ff0``, and those routes did not finish either, so the buffers stay. The layout of ``94730cc`` therefore uses the committed flow (static placer, router1) on six seeds per grade side by side, so that the committed seed and at least one other can be judged even if some seeds do not finish.

Netlist of 94730cc
------------------

``flow/synth.sh`` took 483 s: 48,761 LUT4, 4,069 CCU2C, 1,261 DPR16X4, 47,235 flip-flops and 193 DP16KD. The output-register pass moved 703 flip-flops into 35 read ports, and 841 hold buffers were added. nextpnr packs it into 68,385 of 83,640 LUT sites (81 %).
