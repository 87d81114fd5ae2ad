Rebuild from a clean checkout
=============================

To show that make rebuilds the signed-off layouts from committed files alone,
commit 644e69a was cloned into an empty folder with an empty build folder, and
``make slice-final slice-views top-final`` and then ``make slice-eco top-eco``
were run at the Makefile's eight threads (10:28 to 10:40). Every layout came out
byte for byte the same as the one that sign-off judged:

==============================  ================  ================
File                            Clean checkout    Signed-off build
==============================  ================  ================
hhd_slice/final/final.def       08187872df97090d  08187872df97090d
hhd_slice/final/final.v         451c1726182b6c1d  451c1726182b6c1d
hhd_top/final/final.def         f323a54abb06d4ca  f323a54abb06d4ca
hhd_top/final/final.v           9755948fdff1c48e  9755948fdff1c48e
hhd_slice/eco/final/final.def   5ad860b224153658  5ad860b224153658
hhd_top/eco/final/final.def     f323a54abb06d4ca  f323a54abb06d4ca
==============================  ================  ================

(first 16 hex digits of each file's SHA-256). The rebuild of both A0 levels to
GDS took 3 min 42 s and both ECOs about 3 min. The B0 top is the A0 top: it meets
1000 ps as routed, so no round changes it.

Not run: ``make signoff`` itself from that checkout, which would repeat the four
whole sign-off runs (about 50 to 60 minutes each, one at a time). The sign-off
runs in ``runs/`` judged these same files. The slice GDS files of the two
builds have the same size and differ in 1,188 bytes, the time stamps of the
stream's cell records; KLayout's ``strmcmp`` finds their layouts equal. A level's
sign-off must still judge the GDS file of the build it is part of, because the
top's levels check matches the slice GDS by its contents.
