.. ------------------------------------------------------------------
.. README.rst: table of runs and run records
.. ------------------------------------------------------------------

===========
Run records
===========

1 Table of runs
===============

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty. Before the clock tree the clocks are ideal. Area is the
standard-cell area of the stage's database (SRAMs excluded). A dash means
that the stage did not produce the figure.

RUN_TABLE

2 Records
=========

RUN_RECORDS
