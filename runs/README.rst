===================
Starogard-HPG runs
===================

1 Runs
======

Each run that decided something has a record beside this file, named after
the run, with its layout picture and the lines of the reports that mattered.
The table below lists every run. Slacks are in ps at SS for setup and at FF
for hold, read by the flow at the stage given, or by the sign-off command
where the stage is sign-off. Area is the standard-cell area in um2 and cells
are the placed instances without fill.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

2 Sign-off figures
==================

``signoff.csv`` holds the figures of the last whole sign-off run of each
level made with ``--record``. The sign-off command compares later runs with
it. The figures now in the file come from the ``--record`` run of the tile
on the build of top_14_clean_eco_margin (section 7 of its record), which
every later tile run matches, from the ``--record`` run of the top in
top_18_abutment_straps (section 3 of its record), and, for the revision 2 ECO's
configuration ``hpg_top_rev2``, which is no longer built, from its sign-off
run in top_16_rev2_eco (section 4 of its record).
