Integration checks of the hand-off views
========================================

The modem top takes ``ccd`` as an abstract and a timing model per corner and
mode. Two checks, run by ``make views`` after the view check, show that these
views give the top the block's timing:

- ``scripts/check_models.tcl`` times the flat layout with its SPEF, then the
  model as the one instance of ``tests/cases/integration_top.v``, both under
  the same boundary (``tests/cases/integration_model_func.sdc`` and
  ``_shift.sdc``: zero port delays against each port's own clock, a fixed
  30 ps input slew, 5 fF loads, the 5% derate). It compares every port's
  setup and hold against its clock pin and both clock-to-output delays, and
  fails beyond 4 ps or on an arc that either side lacks.
- ``scripts/integration.tcl`` reads only the tech LEF, ``ccd.lef``, one model
  and the kit's buffer library for the drivers, links the same top and times
  it with the top SDCs ``tests/cases/integration_func.sdc`` and
  ``integration_shift.sdc``. It fails on a timing exception in the top SDC,
  a ``check_setup`` warning, a block pin without a constrained check, a
  negative slack, or a pulse width or period miss at the clock pins.

Both ran on the final layout whose database has the MD5 sum
``5aa0d6c161fd8c95f831f38f5eaa06b7``, with the working tree's constraints, in
which each reset port has an input delay against its own domain's clock
(``rxa_rst_n`` and ``rxb_rst_n`` 1,290/200 ps, ``dec_rst_n`` and
``pkt_rst_n`` 138/0 ps, ``cfg_rst_n`` 5,000/0 ps). The views were written
again from that database with the changed ``flow/views.tcl``, each model in
its own session, and the view check passed (14 passed, 0 failed). The whole
sequence took 3 minutes with two threads.

Shift-mode models
-----------------

``flow/views.tcl`` now writes ``ccd_shift_ss.lib``, ``ccd_shift_tt.lib`` and
``ccd_shift_ff.lib`` from ``ccd_shift.sdc``, with the cell name ``ccd``. The
first shift models were wrong: the model writer refers every arc of a clock
with several pins to the first pin (``dec_clk``) and gives it the latencies
of all five trees, so the other four clock pins carried no arc and every
check was widened by the spread of the trees. The views script now replaces
``shift_clk`` by five clocks of the same period and edges, one on each pin,
before it writes the shift model. This times the same paths, and each arc
stays on the pin whose tree it passes.

=================================  ============================  ======================
SS, shift mode                     one clock on five pins        one clock per pin
=================================  ============================  ======================
model check                        53 passed, 409 failed         462 passed, 0 failed
largest model difference           +69.57 ps                     -2.97 ps
view check, clock pins with arcs   ``dec_clk`` only              all five
integration, worst hold slack      -54.54 ps (``scan_out[3]``)   +51.75 ps
integration result                 467 passed, 37 failed         504 passed, 0 failed
=================================  ============================  ======================

Model against layout
--------------------

Every corner and mode compared 462 arcs: setup and hold of the 128 timed
inputs (the five resets among them) and both clock-to-output delays of the
103 outputs.

======  ======  ==============  ==============  ==============  ===========
Corner  Mode    Setup, largest  Hold, largest   Clock to out,   Result
                difference      difference      largest
======  ======  ==============  ==============  ==============  ===========
SS      func    2.97 ps         0.22 ps         1.08 ps         462 passed
SS      shift   2.97 ps         0.22 ps         1.08 ps         462 passed
TT      func    2.96 ps         0.21 ps         0.66 ps         462 passed
TT      shift   2.96 ps         0.21 ps         0.66 ps         462 passed
FF      func    2.95 ps         0.34 ps         0.51 ps         462 passed
FF      shift   2.95 ps         0.34 ps         0.51 ps         462 passed
======  ======  ==============  ==============  ==============  ===========

The largest differences are the setup arcs of the scan inputs, whose wires
carry 5 to 20 fF. The model takes the slew at the pin, while in the layout
the slew slows along the wire, so the model loses about 0.1 ps per ps of
input slew there (2.0 ps at 20 ps, 3.0 ps at 30 ps and 3.9 ps at 40 ps,
measured on the previous final layout). The reset arcs at SS, functional mode:

=============  =====  ===========  ==========  ==========
Port           Arc    Layout, ps   Model, ps   Difference
=============  =====  ===========  ==========  ==========
``rxa_rst_n``  setup  -101.83      -101.94     -0.11
``rxa_rst_n``  hold   204.35       204.35      0.00
``rxb_rst_n``  setup  -58.32       -58.34      -0.02
``rxb_rst_n``  hold   160.78       160.78      0.00
``dec_rst_n``  setup  -114.52      -114.49     +0.03
``dec_rst_n``  hold   192.50       192.37      -0.13
``pkt_rst_n``  setup  -177.85      -177.88     -0.03
``pkt_rst_n``  hold   260.23       260.23      0.00
``cfg_rst_n``  setup  -170.65      -170.67     -0.02
``cfg_rst_n``  hold   254.77       254.77      0.00
=============  =====  ===========  ==========  ==========

The model's delay arcs are nominal and take the derate of the session that
reads them, while its checks already hold the block's derate. On the
previous final layout, ``m_axis_tvalid`` came out 38 ps early against the
layout without a derate on the model, and within 1.3 ps with it.

With a ``BUFx4`` driver in place of the fixed slew, the scan inputs differed
by up to +9.76 ps in setup and -7.70 ps in hold (``scan_in[15]``), 14 arcs
over the tolerance: the driver sees the pin's whole wire as one lumped load
and is slower in the model. The boundary therefore uses a fixed slew, and the
top keeps that much hold margin on the scan inputs (its smallest is 29.9 ps at
FF).

Not compared: the arcs from a reset or other input to a clock of another
domain (the model's arcs from the block's ``set_max_delay`` bounds), the
clock tree paths, minimum pulse width and period, pin capacitances and the
transition and load limits. ``scan_en`` (held by each mode) and
``cfg_wdata[31:16]`` (read by no register) have no arc on either side.

Integration session
-------------------

The top SDCs carry the clocks of the integration notes, one clock group per
asynchronous domain with ``dec_clk`` and ``pkt_clk`` together, the budgets
of the block's constraints, ``BUFx4`` drivers, 5 fF loads and the 5% derate,
and no timing exception. The stand-in top has no registers of its own, so
each budget is moved by the block's latest clock arrival (the model's max
clock tree path), derated early or late, where a tree balanced against the
model would clock them.

======  ======  ====================================  ====================================  ===========
Corner  Mode    Worst setup slack                     Worst hold slack                      Result
======  ======  ====================================  ====================================  ===========
SS      func    +172.65 ps, ``scan_out[10]``          +38.86 ps, ``cfg_addr[6]``            504 passed
FF      func    +368.80 ps, ``scan_out[10]``          +11.29 ps, ``cfg_addr[6]``            504 passed
SS      shift   +4,141.93 ps, ``cfg_addr[11]``        +51.75 ps, ``cfg_rdata[29]``          504 passed
FF      shift   +4,422.47 ps, ``m_axis_tready``       +9.60 ps, ``cfg_rdata[17]``           504 passed
======  ======  ====================================  ====================================  ===========

The block's latest clock arrivals were 359.9, 351.8, 341.1, 363.7 and
337.8 ps at SS and 214.5, 205.0, 191.8, 199.5 and 195.6 ps at FF (dec, pkt,
rxa, rxb and cfg). Counting the budgets from the model's earliest arrival
instead left hold misses of up to 8.7 ps at FF, since the block's own budgets
count from its mean register, not its earliest. TT was not run.

Failing inputs
--------------

Each check was run once on a bad input. The cut model is ``ccd_ss.lib``
without the hold group of ``rxa_rst_n`` against ``rxa_clk``
(``sed '4120,4143d'``, lines as written in this run). The open top SDC is
``integration_func.sdc`` without the ``-min`` input delay of ``dec_rst_n``.

::

  $ CORNER=SS SIDE=model MODEL=demo/ccd_ss_cut.lib VIEW_DIR=views WORK_DIR=checks/models $PNR scripts/check_models.tcl
  FAIL   rxa_rst_n          hold             rxa_clk      204.35       none        -
  461 passed, 1 failed

  $ CORNER=SS MODEL=demo/ccd_ss_cut.lib VIEW_DIR=views $PNR scripts/integration.tcl
  FAIL   u_ccd/rxa_rst_n        hold   none       unconstrained
  503 passed, 1 failed

  $ CORNER=SS TOP_SDC=demo/integration_func_open.sdc VIEW_DIR=views $PNR scripts/integration.tcl
  FAIL  check_setup: 1 warnings
  Warning: There is 1 input port missing set_input_delay.
  FAIL   u_ccd/dec_rst_n        hold   none       unconstrained
  502 passed, 2 failed

A functional model written from the committed constraints, which bound the
resets only by ``set_max_delay`` and drop their hold checks, lacks the hold
arc of every reset:

::

  $ CORNER=SS SIDE=model MODEL=oldsdc/views/ccd_ss.lib ... scripts/check_models.tcl
  FAIL   cfg_rst_n          hold             cfg_clk      254.77       none        -
  FAIL   dec_rst_n          hold             dec_clk       192.5       none        -
  FAIL   pkt_rst_n          hold             pkt_clk      260.23       none        -
  FAIL   rxa_rst_n          hold             rxa_clk      204.35       none        -
  FAIL   rxb_rst_n          hold             rxb_clk      160.78       none        -
  457 passed, 5 failed

The integration session on that model reports the hold check of each of the
five reset pins as unconstrained (499 passed, 5 failed).

A missing input is a failure too: ``FAIL  input: .../layout_func_tt.txt is
missing`` when the layout side has not run, and ``FAIL  input: .../ccd.lef is
missing`` for an empty view folder. The view check failed on the shift model
of one clock on five pins (``FAIL  timing model ccd_shift_ss clocks: no arc
from pkt_clk, rxa_clk, rxb_clk, cfg_clk``) and on a folder without
``ccd_shift_ff.lib``.

Release 1.0
-----------

``make views`` of release 1.0 (``runs/release_1.0.rst``) ran both checks on
the final layout of commit ``1eac70d``. Every model agreed with the layout
within 3.04 ps at SS, 2.97 ps at TT and 2.92 ps at FF in both modes (462
passed, 0 failed each). The stand-in top passed 504 items in each of its
four runs, with the worst slacks below.

======  ======  =========================================  ==========================================
corner  mode    worst setup slack                          worst hold slack
======  ======  =========================================  ==========================================
SS      func    +151.23 ps at ``scan_in[1]``               +38.78 ps at ``cfg_wdata[2]``
FF      func    +347.84 ps at ``scan_in[1]``               +12.26 ps at ``cfg_wdata[9]``
SS      shift   +4,155.57 ps at ``m_axis_tready``          +47.77 ps at ``rxa_rst_n``
FF      shift   +4,419.82 ps at ``m_axis_tready``          +2.81 ps at ``cfg_rdata[29]``
======  ======  =========================================  ==========================================

Resolved constraints
--------------------

``ccd_func.sdc`` and ``ccd_shift.sdc`` source the sign-off installation's
helper for their port budgets, so a top without that installation cannot
read them. ``flow/views.tcl`` now also writes each mode's constraints as its
own corner resolves them (``ccd_func_ss.sdc`` to ``ccd_shift_ff.sdc``). It
reads the constraints with their drivers after the SPEF, writes them, and
then starts a new mode for the timing model, which is read without the
drivers as before. The drivers count into the clock arrivals, and without
them the helper picked other reference registers for ``dec_rst_n`` in the
functional mode and for every port in the shift mode. The six timing models
and the abstract came out byte for byte as in release 1.0.

``scripts/check_constraints.tcl`` reads each file with only ``ccd.v``,
``ccd.spef`` and the kit's cells of its corner. All six read without a
message, hold no ``source`` and no call of the helper, and time the layout
as the session that wrote them did:

======  ======  ================  ==============  =====================
Corner  Mode    Worst setup       Worst hold      Reference registers
======  ======  ================  ==============  =====================
SS      func    +17.8 ps          +15.4 ps        5
TT      func    +210.4 ps         +12.0 ps        5
FF      func    +310.4 ps         +7.3 ps         5
SS      shift   +4,171.1 ps       +13.0 ps        1
TT      shift   +4,344.2 ps       +11.4 ps        1
FF      shift   +4,431.9 ps       +7.3 ps         1
======  ======  ================  ==============  =====================

The check failed on three bad inputs: the FF shift file with a line that
calls ``at_mean_arrival`` (``invalid command name``, 2 of 4 failed), the FF
shift file read at SS (setup 259.7 ps and hold 4.8 ps off), and
``ccd_func.sdc`` itself with the two figure lines added (it sources a file,
picks no reference register in that session, and times 11.3 ps and 12.5 ps
off). Without the figure lines ``ccd_func.sdc`` fails as an input. The view
check failed on a folder without ``ccd_shift_ff.sdc``.

OpenSTA 3.1.0 (``sta``) also reads the files without a message. The
functional files time there within 4.2 ps of the router's timer (FF: setup
+314.6 ps, hold +7.3 ps). In the shift files, every port delay counts from
a register behind a clock gate, and with the kit's SEQ libraries as shipped
that timer passes no rising clock through a gate once ``scan_en`` is held
at 1, so it times no path from an input port. Sign-off's own written
constraints of that mode time no input port there either. The committed
constraints, which pick their reference register in that session, time the
ports there but not the scan inputs, whose capture registers also sit
behind gates. This was not followed further.

Revision 1.1
------------

``make eco-views`` wrote the same views for the ECO layout of revision 1.1
(main build, the layout of the release run of 1.1 with the same DEF). Every
model agreed with the layout within 3.04 ps at SS, 2.97 ps at TT and 2.92 ps
at FF (462 passed, 0 failed each), the six resolved constraint files read
back with no message and the writing session's slacks, and the stand-in top
passed 504 items in each of its four runs:

======  ======  =========================================  ==========================================
corner  mode    worst setup slack                          worst hold slack
======  ======  =========================================  ==========================================
SS      func    +151.23 ps at ``scan_in[1]``               +38.78 ps at ``cfg_wdata[2]``
FF      func    +347.47 ps at ``scan_in[1]``               +12.31 ps at ``cfg_wdata[9]``
SS      shift   +4,155.57 ps at ``m_axis_tready``          +47.36 ps at ``rxa_rst_n``
FF      shift   +4,419.46 ps at ``m_axis_tready``          +2.44 ps at ``cfg_rdata[29]``
======  ======  =========================================  ==========================================

The abstract's outline and its 255 pins with 345 shapes equal 1.0's
(``make eco-check-abstract``).
