===============================
Pin tables of the port extender
===============================

1 Tables
========

Each MAC port p and each host stream s of ``pe_top`` has its own table in
this folder, ``mac<p>.csv`` and ``host<s>.csv``. A table holds one row a
pin, in order along the die edge from west to east. Its columns are listed
below.

============= ==========================================================
Column        Content
============= ==========================================================
``name``      Port and bit, as named in the interface specification
``direction`` ``in`` or ``out``, seen from the design
``layer``     Metal layer of the pin shape
``x_um``      Centre of the pin shape, from the die's lower left corner
``y_um``      Centre of the pin shape, from the die's lower left corner
``edge``      Die edge nearest to the pin
============= ==========================================================

The pin rules of the floorplan are given in the design specification,
section 9.4. MAC pins stand on the south edge under their slice, and host
pins on the north edge in the eighth of the slice row that belongs to
their stream.

2 Updates
=========

The tables are written from the top's latest layout by ``make
export-pins`` and are not edited by hand. ``make check-pins`` fails when
they differ from a fresh export of the layout, or when the pins break the
rules of the floorplan. Until the top is routed, they are taken from its
placed layout.
