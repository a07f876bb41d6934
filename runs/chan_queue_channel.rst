Global-route overflow at the queue channel
==========================================

chan-3 took the placed partition through the clock tree (slack -0.016 ns
after the post-tree repair, 204 hold buffers) and stopped in global routing:

::

   Metal2          120988         66666           55.10%             0 /  1 / 38
   Metal4          293394         64369           21.94%             0 /  1 / 76
   Total          1022181        240784           23.56%             0 /  2 / 114
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in the 100 um channel between ``u_queue0`` and
``u_queue1``, which was closed at its west end because both queues stood
flush with the core's west edge. The SRAMs block Metal1 to Metal4 and no
layer below TopMetal1 crosses them, so every net to ``u_queue0``'s pins had
to leave the channel at its east end.

``u_queue1`` now stands 60 um east of the core edge, which opens the channel
at both ends. chan-4 routed globally with no overflow:

::

   Metal2          120959         69875           57.77%             0 /  0 /  0
   Metal4          293376         64439           21.96%             0 /  0 /  0
   Total          1022337        239774           23.45%             0 /  0 /  0

Worst setup slack after the global-route repair was -0.341 ns, on the
resampler path that the RTL then cut. Detailed routing of this database was
started and stopped at its third iteration (2,430 violations, falling),
because the RTL had changed under it.
