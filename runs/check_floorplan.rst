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

A false failure
---------------

On the layout of ``086972e`` the check failed two items: chains 3 and 11
seemed to stop at ``u_lane.read_sign_q``, leaving 3,974 scan flops
unstitched. The layout was right. In that lane ``read_sign_q`` drives the
D pins of the twelve ``g_fifo[*].value_n[7]`` flops, and one of them is also
the next flop of the chain, so its D and SI pins sit on the same net. The
check marked an instance as seen by net, so it skipped the SI pin after the
D pin. It now marks only the buffers that it follows, and passes on that
layout; the five bad inputs above still fail it.
