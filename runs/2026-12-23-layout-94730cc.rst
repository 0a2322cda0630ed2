Layout of 94730cc at both grades
================================

``94730cc`` mends six faults seen at the pins: short read completions of 17 to 32 bytes, stale bytes in the last flit of memory writes, completions written after the link became active following a cold restart, receive stamps lost under overload, the rate when frames change queue, and the link that never recovered from a DOWN taken at the retrain limit. The rate mend keeps four descriptor requests in flight per engine and adds about 1,100 LUT4, so the netlist grew from 79 % of the LUT sites (``f271710``) to 81.8 %. Before it was synthesized, three trials on the netlist of ``f271710`` looked for a quicker route at that fill.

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

``flow/synth.sh`` took 483 s: 48,761 LUT4, 4,069 CCU2C, 1,261 DPR16X4, 47,235 flip-flops and 193 DP16KD. The output-register pass moved 703 flip-flops into 35 read ports, and 841 hold buffers were added. nextpnr packs it into 68,385 of 83,640 LUT sites (81.8 %).

Routes
------

Twelve routes, seeds 1 to 6 at each grade, were started with the committed flow (static placer, router1). Their machine stopped after about 8,400 s of routing, before any of them had finished, and their results were lost. The netlist was synthesized again on a new machine with the same cell counts (797 s), and twelve routes were started on seeds 3, 5, 7, 8, 9 and 10 at grade 7 and 3, 6, 7, 8, 9 and 10 at grade 8. Placement took about 30 minutes. After about 2,000 s of routing, the three of each grade with the most arcs left were stopped to make room for the routes of ``db5adab`` (``2026-12-23-drain-db5adab.rst``). The other six ran until all routes were stopped for the landing. None of the twelve finished routing, out of 311,666 arcs:

.. list-table::
   :header-rows: 1

   * - Grade
     - Seed
     - State when stopped
   * - 7
     - 3
     - 167,578 arcs left after 1,935 s
   * - 7
     - 5
     - 49,060 arcs left after 13,356 s
   * - 7
     - 7
     - 169,908 arcs left after 2,022 s
   * - 7
     - 8
     - 73,715 arcs left after 13,225 s
   * - 7
     - 9
     - 181,788 arcs left after 2,204 s
   * - 7
     - 10
     - 45,582 arcs left after 13,525 s
   * - 8
     - 3
     - 37,548 arcs left after 13,437 s
   * - 8
     - 6
     - 60,902 arcs left after 13,336 s
   * - 8
     - 7
     - 199,696 arcs left after 2,098 s
   * - 8
     - 8
     - 152,479 arcs left after 2,189 s
   * - 8
     - 9
     - 180,294 arcs left after 2,172 s
   * - 8
     - 10
     - 62,123 arcs left after 13,339 s

The runs slowed as they went. On the best of them, grade 8 seed 3, router1 went from 63,698 arcs at 8,989 s to 37,548 at 13,437 s. Over its last 1,000 s it removed 6.7 arcs a second, so at that rate it needed about 5,600 s more. No timing, hold or crossing result exists for ``94730cc``.

What the fill costs
-------------------

``ab69ff0`` at 76 % of the LUT sites finished routing within 3,900 s on every seed, ``f271710`` at 79 % on one of eight seeds within 7,300 s, and ``94730cc`` at 81.8 % on none of twelve, six of which ran for more than 13,000 s. The 1,261 DPR16X4 of the netlist take six LUT sites each, 7,566 sites or 9 % of the device, spread over many small memories: the receive engines' field and frame tables (198), the MACs' stamp and transmit-done FIFOs (174), the schedulers' tables (168) and the queue managers' notify tables (75) among them. The 841 hold buffers take one site each. Moving the largest of these memories into the 15 spare block RAMs, or dropping LUT sites elsewhere, is the next step toward a netlist that router1 finishes.
