#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one input left out of the timing view
# ------------------------------------------------------------------
"""Drop the pin group of tb_tick from the typical view."""

import pathlib
import sys

view = pathlib.Path(sys.argv[1]) / "massasauga_tas_typical.lib"
text = view.read_text()
start = text.index('    pin("tb_tick") {')
end = text.index("\n    }\n", start) + len("\n    }\n")
view.write_text(text[:start] + text[end:])
