==========
RTL freeze
==========

The RTL was frozen at commit b7e0ca2. The changes made between the first full pass (RTL of commit df8a0ec) and the
freeze, each for a reason from a report, a failing test or a reading of the specification, are:

=========  ===============================================  ================================================
Commit     Change                                           Reason
=========  ===============================================  ================================================
0616ca6    the warp reads a pixel-2 line change ahead of    failing bench run ``skew_borders`` (90,285
           the line (plan stage 8)                          errors, band 2 one cycle behind every line)
aae92f7    an unread lead stays requested past the line     partition unit case ``late_lead``: one
           start                                            prefetch-only slot in 48 lines
a9c6341    TAP update registers change on the falling       IEEE 1149.1 read against the interface
           ``tck`` edge in Update-IR and Update-DR          specification (section TAP)
c615286    one port register set per partition for          top sign-off setup -0.705 ns on
           ``line_go`` and the offset, offset loaded        ``u_model/line_go`` to ``u_model/ofs_v``
           without the issue enable                         (runs/rtl_timing.rst)
0f578d8    one copy of the window's select fields per       partition sign-off setup -0.216 ns on
           bank                                             ``u_window/current`` to ``out_pixels``
                                                            (runs/rtl_timing.rst)
=========  ===============================================  ================================================

The records are runs/verification.rst (sections Alignment defect and TAP update edge) and runs/rtl_timing.rst.
After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit and
in this file. The outline goals of the limits (die area at both levels, the top's aspect ratio) apply from the
freeze; both levels are rebuilt from it on the derived outline.
