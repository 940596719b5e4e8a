==========================================================
 Run 035: README in short form, release history moved
==========================================================

1. Run
======

The README was written again in short form, and its release history,
rebuild notes and make targets table were moved into the integration notes
(commits ``3f4ff05`` and ``262c082``). No RTL, bench, constraint, layout
script, limit or configuration changed, so no layout or sign-off was run;
every figure stays that of its run, chiefly Run 034 for release 3.0.

The following were run or read:

* the previous README and the new README with the integration notes: every
  number and every literal of the previous README was searched for in the
  two new texts;
* the sign-off report of Run 034 at both grades and for the ECO variant, for
  the sign-off's utilisation figure with the macros counted;
* a one-off script, not committed, that finds each citation of a document
  and section (Specification, Interface, Integration Notes, Design Review,
  Montijo-PSP tool bindings, and a record's own sections) and each run
  number in every ``.rst`` file of the repository, and looks for the section
  heading or the run record;
* ``.ci/run`` on a clean clone of ``262c082`` with an empty home folder.

2. Results
==========

The README has 153 lines, in the order the issue asks: what the design is,
the layout picture, the status of release 3.0 (its layout, RTL and bench
commits and Run 034, then the four open items), the targets table, building
and testing, and the documents. Integration Notes, Section 9 (Releases)
now holds the releases table, what release 3.0 changed, its open
channel-mouth observation with every figure of Run 031, and how to rebuild
each release with its figures; Integration Notes, Section 10 (Building and
make targets) holds what ``make test`` runs, the make targets table,
``PIX_CLK_PERIOD`` and where the planted bad inputs are. The statement that
each metal-only ECO path serves only the masks of its own release stands in
Integration Notes, Sections 7.2 and 9.3.

Every number and literal of the previous README is found in the new README
or in the integration notes; the only misses were two literals that the
previous README broke over a line (``git checkout a5e0678`` and ``git
checkout 18e607a``), which stand whole in Integration Notes, Section 9.3. In the targets table
the two setup rows, the two rows of latency and throughput, the two rows of
placed cells and the two sign-off rows were merged, each keeping its
figures and run. The utilisation row adds the sign-off's own figure with
the macros counted, 86.2% in Run 034 at both grades and for the ECO
variant, so that the README quotes both figures, as the Design Review,
finding 12 says.

The citation script found 142 section citations, this record's included, and
every run number with its record. Three citations in older run records name
a section without its document and were resolved by reading them: in Run 006
it is the channel table of Specification, Section 8.3 (Macros), in Run 015
it is Specification, Section 7.3 (Crossings), and in Run 022 it is the
fourth section of Run 015's record. The script was seen to fail on a copy of
the documents with one README citation changed to a section 11.2 of the
integration notes, which does not exist, and one run number changed to a run
without a record.

``.ci/run`` on a clean clone of ``262c082`` with an empty home folder ran
``make test`` in 193 seconds and ended with exit 0 ("ci: every stage
passed").

3. Not checked
==============

The README and the integration notes were parsed with docutils 0.19, which
reported no error or warning; they were not rendered to HTML or read in a
browser. The citation script is not part of ``make test``, since this job
changes no script; a citation added later is not checked by it.
