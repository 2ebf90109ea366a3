.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record in this folder. The table
gives the stage that each run reached and its main figures at the slow
corner, with the flow's own extraction unless the run is a sign-off run.
Hold is the worst of the slow and fast corners.

.. table:: Runs

   ====== ========= ========== ============ ========== ========== ========= ========== ======== ===========
   Record Commit    Level      Stage        WNS (ps)   TNS (ps)   Hold (ps) Overflow   DRC      Area (um2)
   ====== ========= ========== ============ ========== ========== ========= ========== ======== ===========
   R01    728d098   fqr_bank   synthesis    n/a        n/a        n/a       n/a        n/a      4,566
   R01    728d098   fqr_top    synthesis    n/a        n/a        n/a       n/a        n/a      n/a
   R02    8d07923   fqr_top    placement    -92.7      -457       n/a       n/a        n/a      54,240
   R02    728d098   fqr_top    placement    +44.9      0          n/a       n/a        n/a      54,240
   R02    728d098   fqr_bank   placement    +56.0      0          n/a       n/a        n/a      4,846
   R03    58996fd   fqr_bank   routed       -64.2      -2,528     +5.6      0          0        4,936
   R03    58996fd   fqr_bank   sign-off     -63.9      n/a        +6.4      0          0        11,287 die
   R03    58996fd   fqr_top    routed       -42.2      -571       +4.1      260        538      54,667
   R03    58996fd   fqr_top    sign-off     -24.4      n/a        -12.2     260        578      59,391 die
   R04    9bf6782   fqr_bank   routed       +36.2      0          +7.6      0          0        n/a
   R04    9bf6782   fqr_bank   sign-off     +44.1      n/a        +6.6      0          0        11,287 die
   R04    9bf6782   fqr_top    routed       +14.2      0          -1.4      2          4        n/a
   R04    9bf6782   fqr_top    sign-off     +45.3      n/a        +2.9      2          0        62,011 die
   R05    737f533   fqr_bank   routed       +86.3      0          +12.7     0          0        4,938
   R05    737f533   fqr_bank   sign-off     +97.8      n/a        +12.3     0          0        11,287 die
   R05    737f533   fqr_top    routed       +40.5      0          +4.2      1          0        54,776
   R05    737f533   fqr_top    sign-off     +45.3      n/a        +1.9      1          0        62,011 die
   R06    17471d1   fqr_bank   sign-off     +97.8      n/a        +12.3     0          0        11,287 die
   R06    17471d1   fqr_top    sign-off     +45.3      n/a        +1.9      1          0        62,011 die
   R07    f2d7087   fqr_bank   synthesis    n/a        n/a        n/a       n/a        n/a      6,673
   R07    f2d7087   fqr_top    synthesis    n/a        n/a        n/a       n/a        n/a      36,224
   R07    58740d6   fqr_bank   sign-off     +71.2      n/a        +16.8     0          0        12,765 die
   R07    58740d6   fqr_top    sign-off     +38.8      n/a        +12.3     0          0        69,051 die
   R08    bdbed2a   fqr_bank   sign-off     +71.2      n/a        +16.8     0          0        12,765 die
   R08    bdbed2a   fqr_top    sign-off     +38.8      n/a        +12.3     0          0        69,051 die
   R08    6730ff7   fqr_bank   sign-off     +73.8      n/a        +16.7     0          0        12,765 die
   R08    6730ff7   fqr_top    sign-off     +32.0      n/a        +11.0     0          0        69,051 die
   R09    a70009b   fqr_bank   release      +73.8      n/a        +16.7     0          0        12,765 die
   R09    a70009b   fqr_top    release      +32.0      n/a        +11.0     0          0        69,051 die
   R10    910b4f7   fqr_top_e. ECO, routed  -57.2      -104       +10.1     0          0        n/a
   R10    910b4f7   fqr_top_e. ECO, repair  +35.5      0          +10.1     0          0        n/a
   R10    f010ce3   fqr_bank   sign-off     +73.8      n/a        +16.7     0          0        12,765 die
   R10    f010ce3   fqr_top    sign-off     +32.0      n/a        +11.0     0          0        69,051 die
   R10    f010ce3   fqr_top_e. sign-off     +32.0      n/a        +11.0     0          0        69,051 die
   R11    b5d7800   fqr_bank   release      +73.8      n/a        +16.7     0          0        12,765 die
   R11    b5d7800   fqr_top    release      +32.0      n/a        +11.0     0          0        69,051 die
   R11    b5d7800   fqr_top_e. release      +32.0      n/a        +11.0     0          0        69,051 die
   R12    7e42e72   fqr_bank   sign-off     +68.6      n/a        +16.1     0          0        12,765 die
   R12    7e42e72   fqr_top    sign-off     +46.1      n/a        +8.4      0          0        69,051 die
   R12    31d00ce   fqr_bank   sign-off     +68.6      n/a        +16.1     0          0        12,765 die
   R12    31d00ce   fqr_top    sign-off     +36.4      n/a        +9.7      0          0        69,051 die
   R12    53d7c37   fqr_bank   sign-off     +68.6      n/a        +16.1     0          0        12,765 die
   R12    53d7c37   fqr_top    sign-off     +46.1      n/a        +8.4      0          0        69,051 die
   R13    f8f6a6e   fqr_bank   sign-off     +68.6      n/a        +16.1     0          0        12,765 die
   R13    f8f6a6e   fqr_top    sign-off     +46.1      n/a        +8.4      0          0        69,051 die
   R13    f8f6a6e   fqr_bank   release      +68.6      n/a        +16.1     0          0        12,765 die
   R13    f8f6a6e   fqr_top    release      +46.1      n/a        +8.4      0          0        69,051 die
   R14    working   fqr_top_e. ECO, routed  -128.3     -1,202     -2.9      0          0        n/a
   R14    working   fqr_top_e. ECO, routed  -134.8     -3,579     +10.2     0          0        n/a
   R14    working   fqr_top_e. ECO, routed  +40.9      0          +9.6      0          0        n/a
   R14    working   fqr_top_e. ECO, routed  -115.6     -189       +10.2     0          0        n/a
   R14    2a6da6f   fqr_top_e. ECO, routed  +40.9      0          +10.2     0          0        n/a
   R14    2a6da6f   fqr_bank   sign-off     +68.6      n/a        +16.1     0          0        12,765 die
   R14    2a6da6f   fqr_top    sign-off     +46.1      n/a        +8.4      0          0        69,051 die
   R14    2a6da6f   fqr_top_e. sign-off     +43.2      n/a        +8.4      0          0        69,051 die
   R14    2a6da6f   fqr_bank   release      +68.6      n/a        +16.1     0          0        12,765 die
   R14    2a6da6f   fqr_top    release      +46.1      n/a        +8.4      0          0        69,051 die
   R14    2a6da6f   fqr_top_e. release      +43.2      n/a        +8.4      0          0        69,051 die
   R15    42287be   fqr_top_e. release      +43.2      n/a        +8.4      0          0        69,051 die
   R15    005cf03   fqr_top    routed       +29.4      0          +10.0     0          0        n/a
   R15    working   fqr_top    routed       +31.6      0          +10.4     0          0        n/a
   R15    working   fqr_top    sign-off     +6.9       n/a        +11.9     0          0        69,051 die
   R15    working   fqr_top    sign-off     +2.1       n/a        +9.7      0          0        69,051 die
   R15    working   fqr_top    routed       +37.1      0          +10.4     0          0        n/a
   R15    df157f5   fqr_bank   sign-off     +73.1      n/a        +14.7     0          0        12,765 die
   R15    df157f5   fqr_top    sign-off     +18.2      n/a        +9.2      0          0        69,051 die
   R15    fdfa8ed   fqr_bank   release      +73.1      n/a        +14.7     0          0        12,765 die
   R15    fdfa8ed   fqr_top    release      +18.2      n/a        +9.2      0          0        69,051 die
   R16    working   fqr_top    routed       +62.9      0          +9.9      0          0        3,441 cells
   R16    7f1ecda   fqr_bank   routed       +60.4      0          +15.8     0          0        1,220 cells
   R16    7f1ecda   fqr_top    routed       +60.1      0          +10.4     0          0        3,529 cells
   R16    working   fqr_top    routed       +46.6      0          +11.0     0          0        3,296 cells
   R16    working   fqr_top    routed       +61.9      0          +11.5     0          0        3,335 cells
   R16    565e4c0   fqr_bank   sign-off     +73.2      n/a        +17.0     0          0        12,765 die
   R16    565e4c0   fqr_top    sign-off     +63.0      n/a        +10.2     0          0        69,051 die
   R16    0bcca93   fqr_bank   release      +73.2      n/a        +17.0     0          0        12,765 die
   R16    0bcca93   fqr_top    release      +63.0      n/a        +10.2     0          0        69,051 die
   R16    c76b908   fqr_bank   release      +73.2      n/a        +17.0     0          0        12,765 die
   R16    c76b908   fqr_top    release      +63.0      n/a        +10.2     0          0        69,051 die
   R17    4f615b3   fqr_bank   sign-off 833 -2.8       n/a        +17.0     0          0        12,765 die
   R17    4f615b3   fqr_top    sign-off 833 -1.4       n/a        +10.2     0          0        69,051 die
   R17    07bddeb   fqr_bank   sign-off 833 +45.3      n/a        +17.7     0          0        1,213 cells
   R17    07bddeb   fqr_top    sign-off 833 +21.1      n/a        +10.6     0          0        69,051 die
   R17    21dcf14   fqr_top    sign-off 833 +22.5      n/a        +10.0     0          0        69,051 die
   R17    81df897   fqr_bank   sign-off 909 +105.6     n/a        +10.6     0          0        12,765 die
   R17    81df897   fqr_bank   sign-off 833 +45.5      n/a        +10.6     0          0        12,765 die
   R17    ecd2440   fqr_top    sign-off 909 +56.7      n/a        +10.0     0          0        69,051 die
   R17    81df897   fqr_top    sign-off 833 +22.5      n/a        +10.0     0          0        69,051 die
   R17    d4ba435   fqr_bank   release 909  +105.6     n/a        +10.6     0          0        12,765 die
   R17    d4ba435   fqr_bank   release 833  +45.5      n/a        +10.6     0          0        12,765 die
   R17    d4ba435   fqr_top    release 909  +56.7      n/a        +10.0     0          0        69,051 die
   R17    d4ba435   fqr_top    release 833  +22.5      n/a        +10.0     0          0        69,051 die
   R18    2b51581   fqr_top    sign-off 909 +56.7      n/a        +10.0     0          0        69,051 die
   R18    30c495e   fqr_top    sign-off 833 +5.8       n/a        +10.6     0          0        69,051 die
   R18    ba363a4   fqr_top    sign-off 833 +16.9      n/a        +10.1     0          0        69,051 die
   R18    ba363a4   fqr_top    sign-off 833 +16.9      n/a        +10.1     0          0        69,051 die
   R18    e77eeda   fqr_top    sign-off 833 +37.5      n/a        +10.1     0          0        69,051 die
   R18    ae1ccd7   fqr_top    sign-off 833 +38.4      n/a        +10.2     0          0        69,051 die
   R18    ae1ccd7   fqr_bank   sign-off 909 +105.6     n/a        +10.6     0          0        12,765 die
   R18    ae1ccd7   fqr_bank   sign-off 833 +45.5      n/a        +10.6     0          0        12,765 die
   R18    ae1ccd7   fqr_top    sign-off 909 +79.7      n/a        +10.2     0          0        69,051 die
   R18    ae1ccd7   fqr_top    sign-off 833 +38.4      n/a        +10.2     0          0        69,051 die
   R18    f65497d   fqr_bank   release 909  +105.6     n/a        +10.6     0          0        12,765 die
   R18    f65497d   fqr_bank   release 833  +45.5      n/a        +10.6     0          0        12,765 die
   R18    f65497d   fqr_top    release 909  +79.7      n/a        +10.2     0          0        69,051 die
   R18    f65497d   fqr_top    release 833  +38.4      n/a        +10.2     0          0        69,051 die
   R19    9b066a2   fqr_top    sign-off 833 +27.9      n/a        +10.5     0          0        69,051 die
   R19    1ce01ed   fqr_top    sign-off 833 +30.9      n/a        +10.0     0          0        69,051 die
   R19    f1c8a54   fqr_bank   sign-off 909 +105.6     n/a        +10.6     0          0        12,765 die
   R19    f1c8a54   fqr_bank   sign-off 833 +45.5      n/a        +10.6     0          0        12,765 die
   R19    f1c8a54   fqr_top    sign-off 909 +65.1      n/a        +10.0     0          0        69,051 die
   R19    f1c8a54   fqr_top    sign-off 833 +30.9      n/a        +10.0     0          0        69,051 die
   R19    98de372   fqr_bank   sign-off 833 +64.7      n/a        +9.7      0          0        12,765 die
   R19    98de372   fqr_top    sign-off 833 +20.3      n/a        +10.3     0          0        69,051 die
   R19    a6a14f4   fqr_top    sign-off 833 +27.8      n/a        +10.1     0          0        69,051 die
   R19    ef1f5e5   fqr_top    sign-off 833 +26.0      n/a        +10.1     0          0        69,051 die
   R19    ef1f5e5   fqr_bank   sign-off 909 +105.6     n/a        +10.6     0          0        12,765 die
   R19    ef1f5e5   fqr_bank   sign-off 833 +45.5      n/a        +10.6     0          0        12,765 die
   R19    ef1f5e5   fqr_top    sign-off 909 +60.2      n/a        +10.1     0          0        69,051 die
   R19    ef1f5e5   fqr_top    sign-off 833 +26.0      n/a        +10.1     0          0        69,051 die
   R19    57a20d0   fqr_bank   release 909  +105.6     n/a        +10.6     0          0        12,765 die
   R19    57a20d0   fqr_bank   release 833  +45.5      n/a        +10.6     0          0        12,765 die
   R19    57a20d0   fqr_top    release 909  +60.2      n/a        +10.1     0          0        69,051 die
   R19    57a20d0   fqr_top    release 833  +26.0      n/a        +10.1     0          0        69,051 die
   ====== ========= ========== ============ ========== ========== ========= ========== ======== ===========

Placement runs use ideal clocks, so their hold is not given. The area of the
flow's rows is the placed cell and macro area; sign-off rows give the die.
The top's placement area counts the four partitions as macros.
The sign-off rows of R07 come from runs with ``--only`` on the layouts of the
working build (the partition's checks but the record, the top's physical and
timing checks), not from whole runs. Both R08 runs are whole runs from a clean
checkout. In the first, the top failed its drop check alone (2.20% on VDD).
The R09 rows are whole runs with ``--release`` on layouts identical to R08's.
In R10 and R11, ``fqr_top_e.`` is ``fqr_top_eco1``, the top of release 1.1
after its ECO. Its two flow rows are the flow's own timing of the patched
and routed top before and after the ECO's timing repair, the same in the
first and the final clean runs of R10, whose layouts came out byte for byte
equal.

In R12 the rows of commit 31d00ce are the two clean runs of a layout that was
set aside: both levels signed off, but the top failed the project's flat
timing check on hold (record R12).

The R13 sign-off rows are the whole runs of ``make signoff`` from a clean
checkout of commit f8f6a6e on a new machine, and its release rows the runs
with ``--release`` on the same layouts, whose routed pictures and drop maps
came out byte for byte equal to those of the first clean run of R12.

In R14, ``fqr_top_e.`` is ``fqr_top_eco2``, the top of release 2.1 after its
metal-only ECO. Its flow rows are the flow's own timing of the routed ECO:
four working builds of the same patched RTL whose cone script placed spare
buffers differently (none, every far tap in name order, the nearest taps
first, and every patch net over 40 um), and the final rule at commit
2a6da6f. The ECO routes only the changed nets, with no overflow, and the
read-back of its spliced layout found no router violation. The sign-off rows
are the whole runs of ``make signoff`` from a clean checkout of 2a6da6f, and
its release rows the runs with ``--release`` on the same layouts.

In R15 the first row is the release run of ``fqr_top_eco2`` at 42287be on
the build of the R14 clean run. The routed rows are the flow's own timing of
the 3.0 top: the first clean attempt with the spares after repair, working
build B, and working build E, whose layout the clean run repeated. The
working sign-off rows are runs of the top alone with the -10 ps minimum delay
on ``txp_in_``: working build C, which failed its port skew and record
checks, and working build D (``--only clocks,slack``). The sign-off rows of
df157f5 are the whole runs of ``make signoff`` from a clean checkout, and the
release rows the runs with ``--release`` on the same layouts.

The R16 flow rows are the flow's final reports, whose extraction is now
sign-off's, and give the placed cell area in place of the rows' area: the
working layouts D, F and G of record R16 and the build of commit 7f1ecda
(working E). The partition's row of 7f1ecda had buffers of its own under its
request gate, which the release leaves out. The sign-off rows are the whole
runs of ``make signoff`` from a clean checkout of 565e4c0, and the release
rows the runs with ``--release`` on the same layouts, first at 0bcca93 and
then at c76b908, the release, after the fix of the flat timing script.

The first R17 rows are the 3.0.1 layouts of R16 timed at 833 ps by the
sign-off command with the constraints of both grades (``--only timing``),
before any change. The working rows are sign-off timing runs of the first
layout closed at 833 ps (07bddeb), whose top failed port skew, and of the
layout with the late-leaf rule (21dcf14); the partition's area there is its
placed cell area. The sign-off rows of 81df897 are the whole runs of ``make
signoff`` from a clean checkout at both grades, and the top's 1.1 GHz row is
its run again at ecd2440 on the same layouts, with the partition's power of
its own grade. The release rows are the runs with ``--release`` at d4ba435
on the same layouts. In R17 the stage column gives the period of the run in
ps.

The first R18 row is the 3.0.2 layout rebuilt from its commit on this machine
and timed with the new capture mode (``--only slack``). The working rows are
sign-off timing runs of the top (``--only slack``, with ``clocks`` from
e77eeda on): working layout A at 30c495e, B at ba363a4, C at e77eeda and E at
ae1ccd7 (record R18). The second row of ba363a4 is the top at 1.2 GHz in the
first clean run, which failed port skew. The sign-off rows of ae1ccd7 after
the working one are the whole runs of ``make signoff`` from a clean checkout
at both grades. The release rows are the runs with ``--release`` at f65497d on the same
layouts.

The first R19 rows are sign-off timing runs (``--only`` slack, clocks and
electrical, with power and drop from a6a14f4 on) of working layouts A at
9b066a2, whose top failed port skew, and B at 1ce01ed. The rows of f1c8a54
are clean run 1, whose spare report failed at the top. The rows of 98de372
are working layout D, whose clean run 2 then failed the partition's drop; the
row of a6a14f4 is working layout E, whose top failed port skew, and the first
row of ef1f5e5 working layout F. The other rows of ef1f5e5 are clean run 3,
the whole runs of ``make signoff`` from a clean checkout at both grades. The
release rows are the runs with ``--release`` at 57a20d0 on the same layouts.
