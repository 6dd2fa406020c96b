r36 to r40: the three-pass derivative from synthesis to global route
===================================================================

These runs built ``pbs_3pass`` in build/3pass on seven threads, from the
patched copy (``make d3-synth``, then the flow's stages through the
``d3-`` targets). Each changed only the clock tree stage, from r36's placed
database.

r36: synthesis, floorplan, placement and the first clock tree
---------------------------------------------------------------

The copy synthesizes to 58,395 cells which, with the 20 macros, take
12,244.9 um². The outline was derived from it (196.265 x 123.475 um, see the
specification's "Size and outline of the derivative"), and the target check
reads 52.8% at floorplan. The floorplan script placed ten macros a row as
planned, with the lookahead banks at the east end::

    placed 20 macros with 2.0 um halos and 10 channel blockages
    scan chains: 16, 416 to 417 flops, 2 lockup latches

At placement, with ideal clocks, only the window read-merge-write loops
failed: 245 endpoints, all of them a window macro's write data, and the
worst -44.5 ps on path 0, pass 0, against -35 ps in the base. The six loops
read -44.5, -25.8 and -32.8 ps on path 0 and -7.4, -27.8 and -26.6 ps on
path 1. The derivative's schedule therefore aims the window read clocks at
-80 ps instead of the base's -70 ps.

The first clock tree balanced the registers to a mean of 359.1 ps (the base:
322.7 ps). The east taps were the latest branches. Their inputs came 25 ps
later than the base's at the same stage, behind the 150 um trunk that also
carried every pass gate:

.. list-table::
   :header-rows: 1

   * - figure at the clock tree, SS, placement estimates
     - base (r35)
     - r36
   * - east taps' inputs
     - 144.4 and 144.5 ps
     - 169.4 and 172.5 ps
   * - balance target
     - 333.5 ps
     - 369.2 ps
   * - register mean after balance
     - 322.7 ps
     - 359.1 ps
   * - latest register clock pin (insertion)
     - 353.3 ps
     - 390.6 ps

r37: the east taps on a trunk of their own
------------------------------------------

On r36's tree, a repeater on the trunk made the east taps later (177.5 to
208.0 ps), while a second BUFx24 beside the root gate that drove only the two
east taps brought them to 138.5 ps. r37 builds that drive
(``PBS_TRUNK_EAST``). The balance target fell to 322.8 ps and the mean to
314.1 ps. Two window read clocks were left far behind their aim of -86 ps:
path 0, pass 2 at -46.0 ps and pass 1 at -68.2 ps. Pass 2's gate sits 115 um
down the trunk, and its ICGx2 and BUFx4 took 79 ps to the macro pin. On
r37's tree, an ICGx5 and a BUFx12f on that branch brought the pin from
266.3 ps to 224.4 ps.

r38 and r39: stronger read clock buffers
----------------------------------------

r38 gave every scheduled pin a BUFx12f and every pass gate an ICGx5. The
stronger buffers under the taps loaded the lookahead branches, the balance
target rose to 330.4 ps, and the window read clocks, which now hung deeper in
their branches, fell behind the balance delay after the gate (-38.1 to
-97.7 ps). r39 gave the BUFx12f to the window read clocks only and hung
them at their gate's output (``PBS_EARLY_AT_GATE``). The target went back
to 322.8 ps, but the trim after the balance put a BUFx2 in front of a macro
clock pin, whose load moved the pin by 60 ps in one step: -33.6 to -100.6 ps.

r40: trim at the buffer's input
-------------------------------

r40 trims those pins at their buffer's input. At the clock tree:

::

    clock mean arrival of the gated registers after balancing 312.5 ps
    window read clocks: -81.6, -83.1 and -95.6 ps on path 1, -88.6, -100.6 and -84.0 ps on path 0
    register clock pins: mean 312.5 ps, latest 340.4 ps (placement estimates; r35's base: 353.3 ps)

Global routing had no overflow (21.2% of the resources used) and left setup
at -38.7 ps with 91 endpoints below zero, on ``u_path0.gen_pass[2]`` pass
registers, against -61.1 ps and 45 endpoints in the base at the same stage
(r35). Hold was met after the stage's repair. Detailed routing of r40
finished with no violation in 24.4 min.

The run of the flow after detailed routing is in the derivative's sign-off
record.

Not run: the placement and clock tree of r36 to r39 were not routed; their
figures are placement estimates.
