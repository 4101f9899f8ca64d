=====================================
Gyula-SCU
=====================================

Gyula-SCU is the primitive setup and cull unit of one graphics cluster,
hardened as one flat ASAP7 macro (``gyula_scu``) that runs at 1.1 GHz. The
documents that describe it are listed in the table below.

=============== ============================================================
Document        Contents
=============== ============================================================
Specification   function, number formats, pipeline, configuration and test
Interface       ports, registers, encodings and the outcome of requests
                that meet
Design review   failing cases found in review, their fixes and their tests
Integration     outline, pins, clocks, resets, scan, port timing, power and
                the hand-off views of the macro
=============== ============================================================

.. toctree::
   :maxdepth: 1

   specification
   interface
   design_review
   integration
