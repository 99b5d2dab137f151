Run top-14: the top routed on the signed-off partition, with the scan enable tree left in place
================================================================================================

Commit 117c487 (flow), ``make top-cts TOP_CORES=4`` and ``make top-route TOP_CORES=6`` on the views of the partition
of run ``partition-18`` (signed off as run ``partition-19``), then ``make top-hold TOP_CORES=4`` on the routed
database. The tree stage is the one of run ``top-13``: the scan enable's buffer tree stays where placement spread it,
and slew is repaired after the scan stitch.

Figures
-------

Tree stage and global route (estimated wires, flow constraints)::

    cts finish: 638 slew violations before repair
    [INFO RSZ-0038] Inserted 1191 buffers in 547 nets.
    [INFO RSZ-0032] Inserted 1766 hold buffers.
    cts finish: after repair, 0 slew and 0 capacitance violations      (setup +14.0 ps, hold +8.8 ps)
    global route finish: 354 slew and 0 capacitance violations          (no overflow, 769,160 um)

Detailed route: 10,636 / 1,519 / 885 / 40 / 2 / 0 violations; the route stage took 6,761 s.

Routed and extracted (``make top-hold``, worst slack in ps, endpoints under 0 in brackets)::

    mode    corner   setup           hold routed      hold after RVT swaps
    func    SS       -28.7 (2)       -28.3 (79)       -16.5 (40)
    func    TT       +137.0          -24.0 (101)      -16.0 (49)
    func    FF       +189.5          -26.4 (273)      -22.7 (99)
    shift   SS       +683.2          -40.9 (429)      -40.9 (256)
    shift   FF       +781.4          -38.0 (699)      -38.0 (482)
    slew pins over 320 ps: 481 (none changed by the swaps)

The swaps (375 data and 2 clock cells on the flow constraints, 661 input-path cells on the shift constraints) move no
wire. The layout is in ``img/top-14-routed.png``.

Reading
-------

The scan enable no longer dominates: the tree stage leaves no slew violation and the routed top 481, against 4,859 in
run ``top-10``. What is left needs new cells on the routed top: the routed wires of the repair's buffers are slower
than their estimates, and the worst hold paths at the tap and soft-bit inputs have no cell left to swap. That is the
routed repair stage (``make top-eco``), whose reroute has not yet converged on a full run (runs ``top-10`` and
``top-11``). The swapped database is not fed to the finish, and no final database, views check or sign-off of the top
was made in this run.
