Hand-off constraints and manifest
=================================

The hand-off set was gathered at commit 56d5b70 from the routed databases
in build/, whose stage hashes all matched that checkout. The layouts, GDS
and views were taken as built (``make -o`` on each) and not rebuilt. The
lane table at the top's pins has no rule in this commit, so the run left
it out of the set::

  make -o build/pnrc_chan/final.odb -o build/pnrc_top/final.odb ... handoff \
    HANDOFF_VIEWS="<the set less pnrc_top_lanes.tsv:top-lanes>"

Without that override ``make handoff`` stops at once::

  make: *** No rule to make target 'build/pnrc_top/lane_table.tsv', needed by 'build/handoff/pnrc_top_lanes.tsv'.  Stop.

Written constraints
-------------------

The first SDC written from the session on the final top held every SRAM
derate three times, once for each corner's copy of the SRAM library, and
named the slow library in every set_driving_cell. With that library name
put back into the final file, OpenSTA with the FF libraries alone stops at
the first driving cell::

  Error 115: with_library.sdc line 988, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The writer now drops repeated commands and the library name. A first form
of the repeat removal compared lines rather than commands, and so dropped
the continuation lines of the second reset bound and its false path. The
read-back check refuses that file::

  sdc: read_sdc stops: Error: pnrc_top_lines.sdc, 902 invalid command name "-from"
  sdc: FAIL build/pnrc_top/sdc/pnrc_top_lines.sdc: 1 faults

.. list-table:: Read-back of the hand-off SDC (make top-handoff-sdc, commit 56d5b70)
   :header-rows: 1

   * - File
     - Lines
     - Clocks
     - Reference pins
     - Messages on reading
     - Round trip
     - Result
   * - pnrc_top_func.sdc
     - 1,232
     - 6
     - 320, on two registers
     - none
     - identical
     - pass
   * - pnrc_top_scan.sdc
     - 968
     - 6
     - 320, on two registers
     - none
     - identical
     - pass

Both files were also read by OpenSTA on pnrc_top.v with the FF libraries
and the partition's FF model alone, with no message.

Refused inputs
--------------

.. list-table:: Read-back check on bad inputs
   :header-rows: 1

   * - Input
     - Faults reported
   * - pnrc_top_func.sdc with ``source /opt/signoff/sdc.tcl`` appended
     - line 1233 sources a file, and the round trip loses that line
   * - constraints/pnrc_top.sdc
     - lines 2, 3 and 41 read the environment, line 53 sources a file
   * - pnrc_top_func.sdc with a missing port, instance, pin and net
     - five read warnings, four of them "not found"
   * - a file that does not exist
     - the session stops with an error, and make fails

Not checked
-----------

The lane table at the top's pins and its row in the manifest were not part
of this run. The files were not read in a chip-level session, and the
hand-off set was not compared with what sign-off reads in each mode.
