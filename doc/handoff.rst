Hand-off views
==============

Moira-DUC goes to chip integration as the hard top ``moira_duc`` and its hard partition
``duc_lane``, each with its layout, abstract, timing views, netlists, parasitics and constraints.
``make handoff`` gathers them from the final files of the last run into ``build/handoff/moira_duc``
and ``build/handoff/duc_lane``. It copies every file that the flow or the sign-off command has
already written, writes only the constraints and the manifest, and never starts a flow stage.
Nothing under ``build/handoff`` is committed.

Files
-----

LEVEL is ``moira_duc`` or ``duc_lane``, CORNER is ``slow``, ``typ`` or ``fast``, and MODE is
``func`` or ``shift``.

===================== ============================================== ==============================================
File                  Content                                        Copied from
===================== ============================================== ==============================================
``LEVEL.gds``         Layout, the top with the lanes and SRAMs in it ``6_final.gds`` of the finishing stage
``LEVEL.lef``         Abstract                                       ``views/LEVEL.lef`` of the views stage
``LEVEL_CORNER.lib``  Timing model at one corner                     ``views/LEVEL_CORNER.lib`` of the views stage
``LEVEL.v``           Final netlist without supplies                 ``6_final.v`` of the finishing stage
``LEVEL.pwr.v``       Final netlist with the VDD and VSS connections ``6_final.pwr.v`` of the finishing stage
``LEVEL_CORNER.spef`` Parasitics at one corner                       ``parasitics`` of the level's sign-off run
``LEVEL.MODE.sdc``    Constraints of one mode, standing alone        written by ``make handoff``
===================== ============================================== ==============================================

Corners
-------

====== ======================= ======================= ========================================
Corner Cell Liberty            SRAM Liberty            Parasitics
====== ======================= ======================= ========================================
slow   ``slow_1p08V_125C``     ``slow_1p08V_125C``     nominal extraction, capacitance x 1.12
typ    ``typ_1p20V_25C``       ``typ_1p20V_25C``       nominal extraction
fast   ``fast_1p32V_m40C``     ``fast_1p32V_m55C``     nominal extraction, capacitance x 0.88
====== ======================= ======================= ========================================

The cell Liberty is the kit's own in ``libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), which the
flow's finishing and views stages read. Each timing view was written in a session with its corner
alone, on the finishing stage's nominal extraction and the functional constraints without the
ports' driving cells, as the section "Timing views and Liberty" of the Moira-DUC integration notes
explains. The top's views read the lane's view of the same corner.

The SPEF files are the sign-off command's extraction of the same final database. Before it copies
them, ``make handoff`` compares the sign-off run's copy of the database with ``6_final.odb`` by
MD5. Sign-off extracts once at nominal and scales the capacitance of the slow and fast files
through their ``*C_UNIT`` line, so your reader must honour that line. The typical file equals the finishing stage's own ``6_final.spef`` but for its date.
``make handoff`` takes them from ``build/signoff/duc_lane`` and ``build/signoff/moira_duc``, where
``make signoff`` leaves them. A sign-off run in another folder is named with
``HANDOFF_SIGNOFF_LANE`` and ``HANDOFF_SIGNOFF_TOP``, and a folder whose database differs from the
final one is refused.

Constraints
-----------

The flow's SDCs count every port budget from the mean clock arrival at the block's registers,
through a helper of the sign-off command that you do not have. The hand-off SDCs hold the same
constraints with the helper resolved. Every ``set_input_delay`` and ``set_output_delay`` names one
register clock pin with ``-reference_pin``, whose arrival the timer adds at each corner:

========== ========== ==============================================
Level      Clock      Reference register
========== ========== ==============================================
moira_duc  core_clk   ``u_segment.read_word[11]$_DFFE_PN0P_/CLK``
moira_duc  ring_clk   ``u_ring_reset.stage2$_DFF_PN0_/CLK``
duc_lane   core_clk   ``cosine_e11[0]$_DFF_PN0_/CLK``
duc_lane   ring_clk   ``tbl_addr[0]$_DFF_P_/CLK``
========== ========== ==============================================

The registers are chosen as the finishing stage chooses them, nearest the mean at the slow and
fast corners on the final database before extraction, so the SDC reproduces the finish report.
A choice made on the sign-off parasitics names other registers and moves the lane's port paths by
about 0.01 ns. Both modes name the same registers.

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, which the flow's
own sessions leave free. Both SDCs keep the ports' ``sg13g2_buf_4`` driving cells, which the
timing views leave out. Read the SDC before the SPEF, because OpenSTA times a load that is set
after the parasitics wrongly until the SPEF is read again.

Checking the constraints
------------------------

``tests/handoff/check_sdc.sh`` reads each hand-off SDC into OpenSTA with the hand-off netlist, the
Liberty of the finishing stage and the hand-off SPEF of every corner. It fails when an SDC reads
another file or the helper, when any constraint differs from the flow's SDC as the helper resolves
it on the same netlist (the reference registers aside), when a warning comes up while reading,
when a driver with a load lacks parasitics, and when the worst setup or hold slack differs from
the finish report by more than 0.01 ns. For that comparison it times the functional mode as the
finishing stage does, at the slow and fast corners, both on ``6_final.spef``, with the scan pins
free. ``tests/handoff/bad_input.sh`` shows the check failing on a dropped output delay, an SDC that
sources the helper, a missing SPEF, a report line it cannot read and a report value 0.02 ns off.

On run T's files the check passed at both levels with these worst slacks in ns. They rest on the
SRAMs' Liberty views, and the top's on the lane's, so they are estimates.

========== ====== ======================== =============== =============== ===============
Level      Corner Parasitics               Setup, func     Hold, func      Setup, shift
========== ====== ======================== =============== =============== ===============
moira_duc  slow   ``6_final.spef``         +0.380          +0.329
moira_duc  fast   ``6_final.spef``         +2.310          +0.082
moira_duc  slow   ``moira_duc_slow.spef``  +0.055          +0.381          +15.095
moira_duc  typ    ``moira_duc_typ.spef``   +1.915          +0.232          +15.391
moira_duc  fast   ``moira_duc_fast.spef``  +2.328          +0.113          +15.551
duc_lane   slow   ``6_final.spef``         +0.328          +0.046
duc_lane   fast   ``6_final.spef``         +1.051          +0.027
duc_lane   slow   ``duc_lane_slow.spef``   +0.361          +0.070          +7.464
duc_lane   typ    ``duc_lane_typ.spef``    +0.841          +0.055          +7.866
duc_lane   fast   ``duc_lane_fast.spef``   +1.068          +0.025          +8.093
========== ====== ======================== =============== =============== ===============

The finish reports give +0.38 and +0.08 ns for the top and +0.33 and +0.03 ns for the lane, the
worst of their two corners. Rows on ``6_final.spef`` free the scan pins as the finish report does,
and rows on the hand-off SPEF hold them by the SDC's case analysis. Hold in shift mode is within
0.001 ns of hold in func mode at every corner.

Note that the top keeps only +0.055 ns of setup at the slow corner on the hand-off parasitics,
from ``u_segment.recip[9]`` to ``u_segment.u_gather.products[298]``, against +0.38 ns in the
finish report, which times its slow corner on the nominal extraction. The sign-off command reads the flow platform's
copy of the cell Liberty (revision 0.1.3) and reports +0.348 ns at the slow corner. The figures
above use the kit's Liberty, as the hand-off's timing views do.

Manifest
--------

``build/handoff/MANIFEST`` lists every file with its size in bytes, MD5 checksum, run, commit and
source, one file a line with tab-separated fields. The table below is generated by
``flow/scripts/handoff_manifest.py``, which ``make handoff`` runs once the files are in place, so
edit nothing between its markers. The build does not record its own commit, so the commit is that
of the flow which made the run (``HANDOFF_COMMIT``), and the run's name comes from
``HANDOFF_RUN``.

.. handoff manifest begin

The files of run T, made by the flow at commit ``63d1ba4``:

================================= ========== ================================ ===========================================================
File                              Bytes      MD5                              Source
================================= ========== ================================ ===========================================================
``duc_lane/duc_lane.func.sdc``    161,680    9ae1f78772e46878082a7f0caa0e45b1 written from ``flow/constraints/duc_lane.func.sdc``
``duc_lane/duc_lane.gds``         25,869,210 aeab67d4a0e49f8d3e132208e9c09cf0 ``build/duc_lane/6_final.gds``
``duc_lane/duc_lane.lef``         61,228     72b87dbea14b93d9dc2793702b5071ce ``build/duc_lane/views/duc_lane.lef``
``duc_lane/duc_lane.pwr.v``       5,640,534  972eba40b64b482938b2d6f9229a4048 ``build/duc_lane/6_final.pwr.v``
``duc_lane/duc_lane.shift.sdc``   162,041    12b13562a5fae5a3575f81c16d25edbe written from ``flow/constraints/duc_lane.shift.sdc``
``duc_lane/duc_lane.v``           4,039,051  7747484e8bae4f5a9decaa9490ae0a4a ``build/duc_lane/6_final.v``
``duc_lane/duc_lane_fast.lib``    265,920    6ebe05b30d93a212eb6b6dcb88d822ee ``build/duc_lane/views/duc_lane_fast.lib``
``duc_lane/duc_lane_fast.spef``   22,166,374 6a0880d6f4eca73efac34d639f597028 ``build/signoff/duc_lane/parasitics/fast_1p32V_m40C.spef``
``duc_lane/duc_lane_slow.lib``    265,883    02ba24855d5f87e5c93c8046420cbfc8 ``build/duc_lane/views/duc_lane_slow.lib``
``duc_lane/duc_lane_slow.spef``   22,166,374 e84ede5a4afc326d3b255f0cce314ef7 ``build/signoff/duc_lane/parasitics/slow_1p08V_125C.spef``
``duc_lane/duc_lane_typ.lib``     265,909    4ed79d16596b4b215097f5056eeca7f8 ``build/duc_lane/views/duc_lane_typ.lib``
``duc_lane/duc_lane_typ.spef``    22,166,371 c884d3b98ba007f4b239c94bc0771778 ``build/signoff/duc_lane/parasitics/typ_1p20V_25C.spef``
``moira_duc/moira_duc.func.sdc``  86,472     2f631be4a0267b4685933a9a4a76dc60 written from ``flow/constraints/moira_duc.func.sdc``
``moira_duc/moira_duc.gds``       84,524,604 f199863a2baaa2229cd301429ce25c59 ``build/moira_duc/6_final.gds``
``moira_duc/moira_duc.lef``       30,093     db0a25174c9a180b2214d0988cbd4ecd ``build/moira_duc/views/moira_duc.lef``
``moira_duc/moira_duc.pwr.v``     20,417,924 c8409ec39188ec85f197d82922775c56 ``build/moira_duc/6_final.pwr.v``
``moira_duc/moira_duc.shift.sdc`` 86,582     c11ea077d76258b279aa4b7c73a30ac3 written from ``flow/constraints/moira_duc.shift.sdc``
``moira_duc/moira_duc.v``         13,126,084 83a3cba3b015c24ed328429c9efeb71a ``build/moira_duc/6_final.v``
``moira_duc/moira_duc_fast.lib``  142,118    8e2dd5a755a696ad5e31d409c7ac0d49 ``build/moira_duc/views/moira_duc_fast.lib``
``moira_duc/moira_duc_fast.spef`` 42,592,314 13465480d51718206550ba7bde00f7d3 ``build/signoff/moira_duc/parasitics/fast_1p32V_m40C.spef``
``moira_duc/moira_duc_slow.lib``  142,118    234eb8ffc733108703bd254c5f585a63 ``build/moira_duc/views/moira_duc_slow.lib``
``moira_duc/moira_duc_slow.spef`` 42,592,314 063e62be16408526455e37dc84e5fd15 ``build/signoff/moira_duc/parasitics/slow_1p08V_125C.spef``
``moira_duc/moira_duc_typ.lib``   142,116    0a16a691d1dd214e41f53c69f9d0aab5 ``build/moira_duc/views/moira_duc_typ.lib``
``moira_duc/moira_duc_typ.spef``  42,592,311 1e78f914b910e18352158da000eddf8e ``build/signoff/moira_duc/parasitics/typ_1p20V_25C.spef``
================================= ========== ================================ ===========================================================

.. handoff manifest end
