Run partition-26: the partition of run partition-24 signed off again with its new abstract
==========================================================================================

Commit ce55014, on the final database of run ``partition-24``, which this run keeps: no stage of the partition was
laid out again.

Abstract
--------

The abstract now keeps obstructions on routing and cut layers only (``flow/nse_partition/abstract.tcl``). Before, it
covered every layer that the partition occupies, the threshold-voltage implants among them, so the saturating
revision's abstract, whose repair adds RVT cells, carried RVTN and RVTP obstructions that the base's lacked, and the
saturating top's sign-off failed ``macros`` on them (run ``top-18``). ``make partition-views PARTITION_CORES=2`` wrote::

    views: wrote build/nse_partition/views/nse_partition.lef, obstructions on 4 non-routing layers left out (LVTN, LVTP, SLVTN, SLVTP)

Pins, size and the M1 to M5 obstructions are those of run ``partition-24``. The SS and FF views came out byte for byte
as committed; the TT view gives the two timing groups of ``scan_en`` (against ``clk`` and against ``ring_clk``) in the
other order, with the same figures. Three more TT writes from the same database, at 2 and 8 threads, all gave the new
order, so ``make partition-views-release`` committed the new views. A first sign-off that was started before the
release failed ``rebuilt`` on that order alone (12 entries of ``nse_partition_TT.lib``) and was stopped.

A first attempt at this run began ``make partition-final`` with two comments changed in stage inputs
(``constraints/nse_partition.common.sdc`` and ``flow/nse_partition/flow.sdc``), which redid synthesis, floorplan and
placement and was stopped in the tree stage, before it wrote a database. With the comments taken back, synthesis,
floorplan and placement ran once more (131, 33 and 235 s) and the tree stage's stamp equalled the one that the
routed stages of run ``partition-24`` were built for, so ``make partition-final`` found every later stage built.

Sign-off
--------

``signoff run signoff/nse_partition.toml -j 2 --record --out build/signoff/partition-full``::

    SIGNOFF PASS nse_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are those of run ``partition-24``: setup +9.5 ps at SS, hold +5.5 ps at FF, 4,659 um2 of cells, 34,181
synthesized cells, power 59.9 mW; ``rebuilt`` passes 4 of 4 against the committed views.
