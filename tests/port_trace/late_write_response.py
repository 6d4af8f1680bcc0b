#!/usr/bin/env python3
# ============================================================================
# late_write_response.py  Write response one control-port cycle late
# ============================================================================
"""Usage: python3 tests/port_trace/late_write_response.py IN.sv OUT.sv

Copies the register block with s_axi_bvalid raised one aclk cycle after the
slave enters WRITE_RESPONSE, and held until it is taken, for register writes.
Table writes answer on time, since the bench times their responses against
core resets and would fail on its own.
"""

import sys
from pathlib import Path

# Each piece of text must be found exactly once.
EDITS = [
    ("  assign s_axi_bvalid  = state == WRITE_RESPONSE;\n",
     "  logic write_response_late;\n"
     "\n"
     "  always_ff @(posedge aclk or negedge axi_rst_n) begin\n"
     "    if (!axi_rst_n)\n"
     "      write_response_late <= 1'b0;\n"
     "    else\n"
     "      write_response_late <= state == WRITE_RESPONSE && !(s_axi_bvalid && s_axi_bready);\n"
     "  end\n"
     "\n"
     "  assign s_axi_bvalid  = state == WRITE_RESPONSE && (write_response_late || table_hit);\n"),
    ("        WRITE_RESPONSE: begin\n"
     "          if (s_axi_bready)\n",
     "        WRITE_RESPONSE: begin\n"
     "          if (s_axi_bvalid && s_axi_bready)\n"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[0])
    source, target = sys.argv[1:]
    text = Path(source).read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"late_write_response: {old.strip().splitlines()[0]!r} found {count} times in {source}")
        text = text.replace(old, new)
    Path(target).write_text(text)
    print(f"late_write_response: {target} raises s_axi_bvalid one aclk cycle late")


if __name__ == "__main__":
    main()
