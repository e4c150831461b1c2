pob_top: clock balance and repair on global routes
==================================================

The last whole top run of the base revision failed on -7.7 ps at one end
(``asg_vld`` to ``u_asg.asg_rdy``) and one hold cell over its load limit,
after three ECO rounds. The failing path carried five hold cells (about
240 ps at SS) on an input whose capture cluster stood 81 ps early of the
port's reference register::

  hold33580/Y (HB1xp67_ASAP7_75t_R)   38.2 ps
  hold24091/Y (HB3xp67_ASAP7_75t_R)   85.0 ps
  hold34318/Y (HB1xp67_ASAP7_75t_R)   45.6 ps
  -0.0077   slack (VIOLATED)

Those cells were placed for a clock that later moved. The clock stage
balanced the clusters on placement estimates, which put the clusters in the
merge 40 to 110 ps early of the routed layout, and repaired hold for that
clock. The ECO then balanced the clusters again on sign-off's wires, and the
hold cells of the old balance stayed on paths that now needed setup.

Fix
---

The clock stage now routes the design globally once the trees stand,
balances the clusters on the routes' parasitics (each round of delay stages
is placed and routed again before it is timed), and repairs setup and hold
on the same routes. The ECO's first round still balances the clock on
sign-off's parasitics, but moves only a few clusters by one or two stages,
and then repairs. It ends with rounds of repair on the flow's own extraction
of the routed ECO, each routed and extracted again, so that the cells that
the round adds are timed on their own wires.

The final revision's first global route put three gcell edges of the known
column at x 653 um three tracks over their full capacity. The route stage
now lets the detailed router take edges up to three tracks over, and its
violations stop the stage; the final revision's top routed with none.

Results
-------

Sign-off figures are ``signoff run signoff/pob_top.toml --only
slack,electrical`` (``build/so/top-base-p1``, ``-p2``, ``-p3``,
``top-final-p1``, ``-p2``); the last base run is that of
runs/top_eco_clock.rst; flat figures are ``make top-flat`` on those parasitics
with the partition's whole sign-off run.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
ps                              base, last  base,       base, ECO   base, ECO   final,      final, ECO
                                run         route       no clock    with clock  route       with clock
==============================  ==========  ==========  ==========  ==========  ==========  ==========
sign-off setup, SS              -7.7        +8.8        +18.0       +33.4       +13.3       +17.6
sign-off hold, worst corner     met         +4.1        +15.1       +15.1       +10.8       +13.2
electrical                      1 fail      met         met         met         met         met
flat setup, SS, func            -3.1        +66.8       +24.5       +59.0       +14.3       +17.7
flat hold, SS / FF              +27.6/+6.2  +1.8/+7.4   +27.6/+7.4  +27.6/+7.4  +8.4/-14.5  +28.3/+8.0
flat spread, SS / FF            107.0/94.1  121.2/95.6  121.2/95.6  90.7/85.3   85.3/121.0  99.3/90.3
partition pin insertion, SS     369.4       341.0       341.1       374.4       --          357.7
==============================  ==========  ==========  ==========  ==========  ==========  ==========

At the clock stage the routes' estimate gave a spread of 106.5 ps at SS and
131.3 ps at FF over every register; on sign-off's wires after the route it
was 121.2 and 95.6 ps, so the routes' estimate is closer than the placement
estimate but not close enough to balance on. The ECO's balance on sign-off's
wires, with the hold cells now placed for nearly the same clock, kept setup
and brought the spread under 100 ps at both corners. ``make signoff`` takes
that ECO (``SIGNOFF_ECO_CLOCK``, default 1).

The final revision's ECO kept the spread at 99.3 ps at SS, 0.7 ps inside
the bar, because its partition's tree is later (225 ps to its last flop at
SS against the base's 199 ps) and the top's clusters follow it.

Unchecked here: the routing, ir, drc, clocks and goals checks of these
layouts, which are left to ``make signoff``.
