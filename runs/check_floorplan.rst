Floorplan check on good and bad inputs
======================================

``scripts/check_floorplan.py`` (``make check-floorplan``) reads the floorplan
DEF after the scan swap, the placed DEF after stitching and the flow scripts,
and checks outline, starting utilization, SRAM count, orientation, keep-out,
channel widths, pin sides, layers, chains and synchronizer flops. It was run
on ``place-4`` and on three bad inputs.

=====================================  =========  ==================================================
Input                                  Exit code  Failing checks
=====================================  =========  ==================================================
``place-4`` as built                   0          none (13 checks pass)
``place-4`` with ``--ratio 2.0``       1          outline: 2.2000:1 against 2.0:1 within 1%
``place-4`` with ``--top-layer M6``    1          routing layers and flow layer settings: M7
``place-4``, plane 3 turned to R90     1          orientation of ``u_dec.g_plane[3]``, and 409
                                                  cells inside its keep-out once turned
A missing placed DEF                   1          input: the file is missing
A file that is no DEF                  1          input: no units or die area
=====================================  =========  ==================================================

The turned plane was made by editing a copy of the placed DEF
(``FN`` to ``E`` for ``u_dec.g_plane[3].u_ram.u_macro``); nothing else
changed.
