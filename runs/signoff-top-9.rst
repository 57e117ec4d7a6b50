===============================================
Run signoff-top-9: the top's macros and routing
===============================================

The 'tool:' rows of the top were tried again, as the sign-off notes ask.
The macros and routing checks ran alone on the layout of run
route-top-15 (``signoff run signoff/pe_top.toml -j 4 --only
macros,routing``, commit cd87b97), with nothing else on the machine.

============ ========================================= =========
Check        Result                                    Time
============ ========================================= =========
macros       pass, 7 of 7 items                        2,663 s
routing      not ended when the run was stopped        n/a
============ ========================================= =========

The grid sessions of the two power nets took about 16 minutes each and
up to 33 GB together. The macros check passed, with the notes that the
three memories are not placed at this level, so their views were not
compared here, and that nothing fails under its pending row, which was
taken out. The routing check had not ended 73 minutes after the run
began, and the run was stopped at the end of the session, so its row
keeps its 'tool:' reason with these figures.
