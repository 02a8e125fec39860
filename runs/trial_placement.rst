Trial placement
===============

The first placements of the full-size netlist, at 937 ps and SS, decided the
RTL's long paths, the queue depth and the placement's Vt set. Both runs go
from synthesis through floorplan, grid, scan swap, global placement, scan
stitching and detailed placement (``make place``).

Run T1
------

The first netlist (``QUEUE_DEPTH`` 4, from an RTL version before the first
commit, with the multiplicity computed beside the port registers) missed by
149 ps. The worst paths were:

- ``tst_row`` port to the tile's issue-cycle count in the intake (-149 ps). The
  multiplicity of a tile was formed from the input rows in the same cycle as the
  420 ps input budget.
- ``req_ready`` as a combinational function of the port registers' multiplicity
  (-95 ps against the 420 ps output budget).
- The counter clear from the registered reset (-94 ps).

The RTL was changed so that the bank ids and the same-bank matrix are computed
at the inputs and stored in the port registers, the throttle reads only
whether a stored tile reaches a multiplicity of 2, 3 or 4, and the queue's
owed cycles are kept in a counter. The plan records the change (Swizzle at
the inputs) and the review table lists it as A1.

Queue depth
-----------

Synthesis with the project's script gave 48,578 cells at depth 4 and 50,786
at depth 5. Depth 5 is nearest 50,000, so ``QUEUE_DEPTH`` is 5 from commit
93fb3f6. The planned size (42,500 and 44,400) was low by about 6,000 cells,
mostly in the crossbars and the return ports.

Run T2
------

Depth 5, commit 57ed0eb. The outline came out at 238.788 x 198.990 um, larger
than the plan's 228 x 190 um, because the cells take 10,392 um2 with scan
flops counted against the 8,700 um2 planned.

::

    timing: setup WNS 9.2 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS -7.0 ps (ideal clocks, SS)
    9.2  u_intake.tst_same[19] -> u_intake.owed[5]
    32.8 u_intake.tst_same[19] -> u_intake.owed[4]
    42.1 tst_row[83] (input) -> u_intake.tst_same[21]

The worst path is 28 levels of logic in the owed-cycle counter, with little
wire. In an earlier attempt on the same netlist the sizer was allowed RVT and
moved 92% of the cells to it. WNS then fell to -55.6 ps at ``cpw_ready``,
``tst_ready`` and the queue-to-bank-7 issue path, so placement and repair use
LVT and SLVT only.

Congestion
~~~~~~~~~~

The cuts below are vertical lines through the SRAM row, counted over the row's
height (y 58.3 to 142.3 um), where M4 is blocked over the SRAMs and M6 loses
the grid's straps. The shares are global-route guides over free tracks.

======  =======  =======  =======  =======  ======
x (um)  M4 used  M4 free  M6 used  M6 free  Share
======  =======  =======  =======  =======  ======
18.9    0        0        449      1,161    38.7%
43.7    2        0        674      1,161    58.2%
60.4    2        0        607      1,161    52.5%
85.2    5        0        780      1,161    67.6%
119.4   612      1,750    407      1,161    35.0%
153.6   5        0        779      1,161    67.5%
178.4   1        0        471      1,161    40.7%
195.1   0        0        586      1,161    50.5%
219.8   0        0        361      1,161    31.1%
======  =======  =======  =======  =======  ======

Every cut is under 70%. The worst are the SRAMs next to the hub (SRAM 3 at
85.2 um and SRAM 4 at 153.6 um), as the plan's estimate expected, though at 68%
and not 84%: the plan counted every return net as crossing, while the placer
keeps most return registers above and below the row.

Seen and left open
~~~~~~~~~~~~~~~~~~

- The placer pulls the port registers of ``req_``, ``cpw_`` and ``tst_`` towards
  the hub, not onto their edges as planned. The input paths still meet (the
  worst at +42 ps), so they are left to the placer.
- 4,136 outputs carry no slew limit, so repair does not buffer long port wires.
- Hold is not judged before the clock tree.
