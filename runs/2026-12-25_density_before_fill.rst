Density before fill
===================

The engine has no metal or active fill; the die fills it. To tell the die how
much fill each layer needs, ``make top-density-report`` (script
``flow/scripts/density_report.py``) runs the kit's
KLayout density deck on the top's GDS of ``cdd5987`` as it stands and writes
a summary. It judges nothing: it fails only when the deck's table or report
database cannot be read, which ``make top-density-report-bad`` shows on a GDS
with one empty cell (no table: the target fails). A first run failed that
way on the real GDS too, since the deck wrote no report database to a
relative path; the script now passes it an absolute one.

Run: 4 threads on cores 8-11, 506 s::

    layer       density    min    max  against the limits
    Activ        34.68%   35.0   55.0  below min
    GatPoly      21.26%   15.0      -  inside
    Metal1       28.21%   35.0   60.0  below min
    Metal2       15.98%   35.0   60.0  below min
    Metal3       20.18%   35.0   60.0  below min
    Metal4       15.03%   35.0   60.0  below min
    Metal5       13.80%   35.0   60.0  below min
    TopMetal1     9.11%   25.0   70.0  below min
    TopMetal2    52.40%   25.0   70.0  inside

    markers by rule (global rules give one marker, local rules one per window)
    AFil.g     1
    M1.j       1
    M2.j       1
    M2Fil.h    21
    M3.j       1
    M3Fil.h    20
    M4.j       1
    M4Fil.h    21
    M5.j       1
    M5Fil.h    21
    TM1.c      1

``MxFil.h`` is the kit's minimum of 25% metal (with fill) in any 800 x 800 um
window. No layer is over its maximum, so fill can bring each one up. The
kit's fill scripts and its density rules on a filled GDS were not run.
