triangle-me
===========

triangle-me is the joint disparity and motion estimation engine for the dependent view of a stereo 3D broadcast encoder, built in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   targets
   flow
   design_review
