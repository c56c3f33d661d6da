r26: release 1.0 rebuilt bit for bit
====================================

Revision 1.1 is an ECO on the release 1.0 databases, so ``make`` must keep
rebuilding them exactly. A clean clone of the release commit f38d5ce, with
an empty build folder, ran ``make tile top THREADS=4`` on this machine
alone beside other work. It took 1,299 s and wrote the same DEFs as the
release:

::

   exit 0 1299 s
   cfe11844ad29ddbec38490a3796e1bb4  build/kb_tile/final.def
   9ae9e5f3af986659aa17a55dc79eed9a  build/kb_top/final.def

The commits of revision 1.1 add ``eco/``, the ECO scripts and the
revision's configurations, and change no file that a release 1.0 stage
reads, so the stages' input stamps stay as they were. The repetition on the
last commit of the session is recorded in the ECO's record.
