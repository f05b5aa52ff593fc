import argparse
import re
from pathlib import Path

# a copy arms itself only where its instance path ends in +stuck_memory; reads of
# +stuck_address then return +stuck_bit as +stuck_value, as a stuck cell would
DECLARATIONS = """);

  // stuck bit
  reg [{top}:0] read_word;
  reg [7:0]    read_address;
  reg [{top}:0] stuck_mask;
  reg [{top}:0] stuck_word;
  reg          stuck_here;
  integer      stuck_address;
  integer      stuck_bit;
  integer      stuck_value;
  string       stuck_path;
"""

STUCK = """
  function automatic bit ends_with_instance(string full, string tail);
    int i;
    int j;
    i = full.len() - 1;
    for (j = tail.len() - 1; j >= 0; j--) begin
      while (i >= 0 && (full.getc(i) == "\\\\" || full.getc(i) == " ")) i--;
      if (i < 0 || full.getc(i) != tail.getc(j)) return 1'b0;
      i--;
    end
    while (i >= 0 && (full.getc(i) == "\\\\" || full.getc(i) == " ")) i--;
    return i < 0 || full.getc(i) == ".";
  endfunction

  initial begin
    stuck_here = 1'b0;
    stuck_mask = '0;
    stuck_word = '0;
    if ($value$plusargs("stuck_memory=%s", stuck_path) && ends_with_instance($sformatf("%m"), stuck_path)) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address)) stuck_address = 0;
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
      if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1;
      stuck_here = 1'b1;
      stuck_mask[stuck_bit] = 1'b1;
      stuck_word[stuck_bit] = stuck_value[0];
      $display("%m: bit %0d of address %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      read_address <= addr_in;
    end
  end

  assign rd_out = (stuck_here && read_address == stuck_address[7:0]) ?
                  ((read_word & ~stuck_mask) | stuck_word) : read_word;

endmodule"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in map(Path, args.models):
        text = path.read_text()
        match = re.search(r"output\s+reg\s*\[(\d+):0\]\s*rd_out", text)
        if not match or text.count("rd_out <=") != 1 or text.count("endmodule") != 1:
            raise SystemExit(f"{path}: read port not in the expected form")
        text = text.replace(match.group(0), f"output wire [{match.group(1)}:0] rd_out")
        text = text.replace("rd_out <=", "read_word <=")
        text = text.replace(");", DECLARATIONS.format(top=match.group(1)), 1)
        text = text.replace("endmodule", STUCK.lstrip("\n"))
        (out / (path.stem + ".sv")).write_text(text)


if __name__ == "__main__":
    main()
