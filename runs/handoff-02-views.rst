Run handoff-02: both revisions' partitions signed off again, their hand-off views, and the scan flush of both (checks-03)
=========================================================================================================================

This record covers four runs of one session on the final databases that ``make`` holds at commits e4dcd2e to b230638:
the base partition's full sign-off (``partition-22``), the saturating partition's (``partition-23``), the hand-off
folders of both revisions (``handoff-02``) and the scan flush of both (``checks-03``). The top of both revisions is the
final database of run ``top-15``.

Partitions
----------

``make partition-signoff PARTITION_CORES=5`` first rebuilt the base partition's hold stage, whose stamp had changed with
the hold script, and its finish. The stage swapped the same 152 data and 4 clock cells to RVT as in run ``partition-18``
(setup +2.16 ps, hold +2.03 ps), and the sign-off of the result (``build/signoff/partition-full``) reads::

    SIGNOFF PASS nse_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=33487 die_area_um2=10272 power_mw=59.967 setup_slack_ns=0.002164 hold_slack_ns=0.002029

The saturating revision's database is that of run ``partition-21``. An attempt to sign it off through ``make`` started
the revision's ECO chain again from the rebuilt base (``-o`` was given the base database by a relative name, which make
does not match), and was stopped in its first step, which had copied the rebuilt base in as ``start.odb``; the
revision's final database was not touched. The sign-off then ran by the command that ``make partition-sat-signoff``
gives (``build/signoff/partition-sat-full``)::

    SIGNOFF PASS nse_partition_sat: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``[frozen]`` check compares with that ``start.odb``, the base rebuilt with the same swaps.

Views
-----

``make handoff-sat-views HANDOFF_THREADS=4`` wrote the revision's Liberty one corner a session and its abstract; the
abstract equals the base's line for line apart from the header comment, and the clock insertion differs by at most 0.2 ps::

    views: SS clk insertion 230.9 ps mean, 186.8 to 313.5 ps over 3042 registers   (base 230.7 ps over 3019)
    views: FF clk insertion 149.8 ps mean, 119.6 to 221.6 ps over 3042 registers   (base 149.7 ps)

``make handoff-base`` and ``make handoff-sat`` (HANDOFF_THREADS=2) each wrote a folder with a manifest, whose check reads
``15 of 15 files match the manifest, 0 misses``; each merged GDS holds the partition's 158 (base) or 168 (saturating)
cells equal to its own GDS, 8 copies placed. The top's views took 61 to 79 s a corner and its SDC 77 to 86 s a mode. The
LEF, the three Liberty files and the two SDC of each revision are committed under ``views/base`` and ``views/sat``; the
LEF is the same in both. With them listed under ``[[rebuilt]]``, ``signoff run ... --only rebuilt`` passes 6 of 6 at
each top; the full top runs of this session started before the entries were added and read them as not applicable.

Scan flush
----------

``make check-scan`` (base) and ``checks/scan_flush.sh`` with ``CHECKS_PARTITION_ODB`` set to the saturating partition:
every chain walks from ``scan_in`` to ``scan_out``, and a pattern shifted in simulation leaves after as many cycles as
the walk counts, with the same polarity; 22 of 22 items pass in each revision. The first base run failed to build,
because the cell models were a file kept from before the RVT cells were added; the script now writes them again when
its Liberty list changes.

.. list-table::
   :header-rows: 1

   * - Chain
     - Base
     - Saturating
   * - partition chain 0, 1
     - 1,544 not inverted, 1,545 inverted
     - 1,572 not inverted, 1,552 not inverted
   * - top chains 0, 2, 4, 6 / 8, 10, 12, 14
     - 1,925 / 1,927, inverted
     - 1,953 / 1,955, inverted
   * - top chains 1, 3, 5, 7 / 9, 11, 13, 15
     - 1,927 inverted / 1,928 not inverted
     - 1,934 not inverted / 1,935 inverted
