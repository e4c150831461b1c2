Runs
====

``runs.csv`` holds one row for each run of the flow or of sign-off that
decided something, failed runs included. Each row names its record, a short
``.rst`` file in this folder with the cause, the fix and the figures before
and after. A run that decides something gets its row and its record in the
commit that acts on it. ``signoff.csv`` is written by ``signoff run --record`` and is not
edited by hand.

============  ================================================================
column        meaning
============  ================================================================
run           the run's output folder under ``build/so/`` or
              ``build/signoff/``, with a suffix where a folder served twice,
              else the make target and what set the run apart
date          date (UTC) of the commit that records the run
commit        the commit that records the run, in its message, under
              ``doc/`` or in a comment of the flow
level         ``pob_part``, ``pob_top``, or ``block`` for flat timing over both
stage         the last stage reached: ``synth``, ``place``, ``groute``,
              ``route``, ``eco``, ``signoff`` (whole or ``--only``), ``flat``
wns_ps        worst setup slack, func mode at SS, in ps
tns_ps        total negative setup slack, func mode at SS, in ps
hold_ps       worst hold slack over SS and FF, in ps
overflow      gcell edges over capacity at global route (the record says
              whether the adjusted or the full capacity)
drc           layout faults: the router's count for a flow run, the faults
              that sign-off's routing and drc checks count for a sign-off run
area_um2      die area of the level
record        the record file, or several separated by a space
============  ================================================================

An empty field was not measured by that run, or its figure cannot be
recovered from the commits and the build folder. It never stands for zero.
