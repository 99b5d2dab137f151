First synthesis and the choice of LAGS
======================================

The first synthesis of ``nse_partition`` was made at the planned ``LAGS = 3`` with the flow's settings (slang front end, hierarchy kept, ``SYNTH_ARGS = -noabc``, no adder map, LVT only), on the RTL as it stood shortly before its first commit (1ad8014). It gave 44,128 cells (the flow's ``synth_stat.txt``), and placement in run ``partition-01`` kept 43,487 instances, against the requirements' estimate of 25,000 and the plan's 20,000. The lag correlator is the largest unit, because every lag adds eight 9 x 9 multipliers and two 38-bit accumulators.

Note that ``-noabc`` only leaves out the generic ``abc`` step inside yosys's ``synth`` command. The flow still maps every kept module with its own ``abc`` call on the ASAP7 Liberty after ``dfflibmap`` (``abc_speed.script``, ``-D 909``), as the synthesis log shows, so the flow's counts are ABC mappings too (see the record of run ``synthesis-02``).

A flat mapping of the same RTL, made outside the flow only to see how the count scales with ``LAGS``, gave:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Cells
     - Area with the 8 register files
     - Flops
   * - 2
     - 27,765
     - 5,712 um2
     - 2,996
   * - 3
     - 34,386
     - 6,591 um2
     - 3,466
   * - 4
     - 41,464
     - 7,508 um2
     - 3,936

By unit at ``LAGS = 3`` (the same mapping, hierarchy kept): lag correlator 18,056, error units 6,636 (seven of 948), bin engines 4,076 (four of 1,019), partition-level logic about 2,140, ring node 251, status crossing 13.

Every count at every ``LAGS`` lies above 25,000, so ``LAGS`` was set to 2, the nearest allowed value, in commit 635a1c7. The cases were regenerated and the twelve bench runs passed again at both levels. At ``LAGS = 2`` the flow's synthesis and placement (run ``partition-04``) gave 33,558 placed cells and 4,434 um2 of cell area, 34% over the estimate. The planned size in the specification is corrected to that count.

The top, synthesized with the partitions as black boxes (run ``top-01``), has 28,693 cells against its estimate of 15,000 and its ceiling of 30,000. Its drain combiner and fit engine are 72% of it. A mapping of the same RTL outside the flow gave 17,829. Both go through ABC, so the gap does not come from ABC being left out. Run ``synthesis-02`` measures what the flow's own settings cost.

Not done: a flow run at ``LAGS = 4``, and the effect of the smaller ``LAGS`` on the quality of the NLI estimate, which rests on a two-point line.
