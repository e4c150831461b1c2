pob_part-base: sign-off with the planned clock tree
===================================================

``make part-signoff THREADS=6`` rebuilt ``build/pob_part/base`` from the
committed files: synthesis to the routed layout with the planned clock tree
(``part_cts_planned.rst``), sign-off's timing for its parasitics, the ECO on
them, the views with the open-pin abstract (``part_abstract_open.rst``) and
the whole sign-off. The layout equals that of ``build/pob_part/try1`` stage
for stage, since the flow's runs repeat.

Cause and fix
-------------

The first whole run failed one check, ``record``, because the layout's main
figures had moved beyond 2% of ``runs/signoff.csv``::

  FAIL  record       15 of 17 items passed, 0 s
          fail cell_area_um2: 3425, recorded as 3613.9 (within 72.3)
          fail setup_slack_ns: 0.059003, recorded as 0.003206 (within 0.0222)

The tree needs fewer hold buffers (19,327 placed cells against 21,385), and
the shorter tree pays less OCV on every port path. The figures were renewed
(``signoff run signoff/pob_part.toml --only placement,slack --record``) and
committed, and the whole run was made again.

Results
-------

======================================  ============  =============
figure                                  first pass    this run
======================================  ============  =============
setup at SS, func (ps)                  +21.0         +59.0
hold at FF, func (ps)                   +5.9          +6.3
hold at SS, func (ps)                   +29.2         +23.5
clock skew (ps)                         24.0          19.9
port skew (ps)                          13.1          10.8
mean clock arrival at SS / FF (ps)      285.5 / -     187.3 / 123.9
placed cells                            21,385        19,327
cell area (um2)                         3,613.9       3,425.0
utilisation (%)                         57.6          56.2
power at TT (mW)                        28.12         28.43
clock power (mW)                        1.94          2.47
static IR drop (%)                      0.37          0.32
======================================  ============  =============

The clock costs 0.5 mW more, since the SLVT cells and the stronger clock
gates switch more capacitance and leak more. Insertion on sign-off's
parasitics (``make part-classes SO=build/signoff/pob_part-base``)::

  ss registers 5428 insertion min 178.7 mean 187.2 max 198.6 ps, spread 20.0 ps; port registers 591, largest offset from the mean 7.6 ps
  ss sram clock arrival ps: u_b0_hi=180.0 u_b0_lo=186.4 u_b1_hi=180.7 u_b1_lo=185.3
  ff registers 5428 insertion min 116.5 mean 123.9 max 133.5 ps, spread 17.1 ps; port registers 591, largest offset from the mean 6.3 ps
  ff sram clock arrival ps: u_b0_hi=119.3 u_b0_lo=125.9 u_b1_hi=119.9 u_b1_lo=124.9

The worst path of each class is in ``doc/reports/pob_part/classes.txt``.
The tightest are the ingress port holds at FF (+6.3 ps) and the cluster
port setups at SS (+59.0 ps). The pointer chase keeps +181 ps of setup.

Not checked: the top against these views, and the block figures (IR sum,
Vt share over the block), which need the top's run.
