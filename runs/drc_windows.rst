DRC over the die
================

Sign-off's drc check runs the deck on a draw of 71 of the die's 351 windows
(27 by 13, each about 9.9 by 9.4 um). Eight further draws with
``--seed 1`` to ``--seed 8`` ran on the layout of release 1.0, each with its
own output folder::

   signoff run signoff/ccd.toml -j 2 --only drc --seed N --out DIR

They ran on the final layout of ``closure-9``, built from the same committed
files as release 1.0, with the same DEF. ``scripts/drc_windows.py`` places
each run's windows on the grid from their streams, and counts the windows
that some run checked. Seed 0 is the draw of the whole sign-off run of
release 1.0, which checked the same 71 windows as the whole run on
``closure-9``.

::

   $PYTHON_EXE scripts/drc_windows.py --die 268.488 122.04 0=DIR0 1=DIR1 ... 8=DIR8

     seed  windows   new  covered   share  markers    stock  verdict
        0       71    71       71   20.2%        0    36419  pass
        1       71    55      126   35.9%        0    37044  pass
        2       71    37      163   46.4%        0    36715  pass
        3       71    33      196   55.8%        0    37597  pass
        4       71    28      224   63.8%        0    37881  pass
        5       71    15      239   68.1%        0    38062  pass
        6       71    14      253   72.1%        0    37630  pass
        7       71     9      262   74.6%        0    37654  pass
        8       71     5      267   76.1%        0    37425  pass
   PASS  drc windows: 267 of 351 checked at least once (76.1%, goal 75%)

No run found a marker beyond the classes that stock blocks break too (13 or
14 rules, 36,400 to 38,100 markers a run, not judged), so no fix was needed.
With a single run the count fails (71 of 351 windows, 20.2%). 84 windows,
about a quarter of the die, have not been checked.
