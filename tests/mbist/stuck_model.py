# ============================================================================
# stuck_model.py : SRAM core model copy with one stuck cell
# ============================================================================

import argparse
import re
import sys

PARAMETER_LINE = re.compile(r"^(\s*parameter\s+P_ADDR_WIDTH\s*=\s*\d+\s*;)", re.M)
WRITTEN_WORD = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
MODULE_END = re.compile(r"^endmodule", re.M)

STUCK_PARAMETERS = """
// Stuck cell, none by default
parameter  STUCK_ADDRESS = -1;
parameter  STUCK_BIT     = 0;
parameter  STUCK_VALUE   = 0;
"""

STUCK_FUNCTION = """
function [P_DATA_WIDTH-1:0] stuck_word(input [P_ADDR_WIDTH-1:0] address,
                                       input [P_DATA_WIDTH-1:0] word);
    begin
        stuck_word = word;
        if (address == STUCK_ADDRESS)
            stuck_word[STUCK_BIT] = STUCK_VALUE;
    end
endfunction

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the kit's 1P core behavioral model with BIST")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()

    # Every edit must land exactly where expected, or the copy is refused
    text, count = PARAMETER_LINE.subn(lambda match: match.group(1) + STUCK_PARAMETERS, text)
    if count != 1:
        sys.exit(f"FAIL: {args.model}: {count} P_ADDR_WIDTH parameters, expected 1")

    # The stored word and the write-through read word both see the stuck cell
    count = text.count(WRITTEN_WORD)
    if count != 2:
        sys.exit(f"FAIL: {args.model}: {count} written words, expected 2")
    text = text.replace(WRITTEN_WORD, f"stuck_word(ADDR_MUX, {WRITTEN_WORD})")

    ends = list(MODULE_END.finditer(text))
    if len(ends) != 1:
        sys.exit(f"FAIL: {args.model}: {len(ends)} module ends, expected 1")
    text = text[:ends[0].start()] + STUCK_FUNCTION + text[ends[0].start():]

    with open(args.output, "w") as copy:
        copy.write(f"// Run-time copy of {args.model} with one stuck cell, written by stuck_model.py\n")
        copy.write(text)
    print(f"{args.output}: stuck cell parameters added to SRAM_1P_behavioral_bm_bist")


if __name__ == "__main__":
    main()
