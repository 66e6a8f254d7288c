===============================
Revision 2 engineering change
===============================

Revision 2 (the ``SWEEPS`` register at 0x007 and ``ID`` 0x4850_4702) was
first built as an all-layer ECO on release 1.2's final top database, and
released as 1.3. Its RTL, testbench and reference model changes are now part
of the sources, and the top is laid out from them, so the ECO is no longer
built or run in CI. Its files are kept here as they were used:

=====================  ======================================================
Folder or file         Contents
=====================  ======================================================
``rev2.patch``         RTL, testbench, model and reset bench changes
``mk/``                make targets of the patch, edit, route, sign-off,
                       checks and hand-off
``flow/``              OpenROAD scripts of the database edit, its check, the
                       route of all nets, the frozen table and the pictures
``signoff/``           sign-off configuration with its frozen table and goals
``designs/``           design description of the patched sources
=====================  ======================================================

They run at commit 4f16ca7, where they stand under ``mk/``, ``flow/rev2/``,
``signoff/``, ``designs/`` and ``eco/`` and ``make rev2`` builds revision 2
from a clean checkout. Run top_16_rev2_eco records its build.
