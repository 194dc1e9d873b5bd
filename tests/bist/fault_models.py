#!/usr/bin/env python3
# ============================================================================
# fault_models.py : SRAM model copies with one optional stuck bit
# ============================================================================

import argparse
import os
import re
import sys

FAULT = """
  // Stuck bit, armed by a plusarg faultN=ADDRESS:BIT:VALUE:INSTANCE whose
  // INSTANCE ends this instance's path
  reg            stuck_armed = 1'b0;
  reg [{high}:0] stuck_mask  = '0;
  integer        stuck_address;
  integer        stuck_bit;
  integer        stuck_value;
  string         stuck_here;
  string         stuck_spec;
  string         stuck_target;
  integer        spec_address;
  integer        spec_bit;
  integer        spec_value;

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\\\" && path[index] != " ") result = {{result, path.substr(index, index)}};
    end
    return result;
  endfunction

  // Locals would put %m in an unnamed block of its own, so every name here
  // belongs to the module.
  initial begin
    stuck_here = plain_path($sformatf("%m"));
    for (int fault = 0; fault < {faults}; fault++) begin
      if ($value$plusargs($sformatf("fault%0d=%%s", fault), stuck_spec)
          && $sscanf(stuck_spec, "%d:%d:%d:%s", spec_address, spec_bit, spec_value, stuck_target) == 4
          && stuck_here.len() >= stuck_target.len()
          && stuck_here.substr(stuck_here.len() - stuck_target.len(), stuck_here.len() - 1) == stuck_target) begin
        stuck_address = spec_address;
        stuck_bit     = spec_bit;
        stuck_value   = spec_value;
        stuck_mask    = '0;
        stuck_mask[spec_bit] = 1'b1;
        stuck_armed   = 1'b1;
        $display("fault armed: %s address %0d bit %0d stuck at %0d", stuck_here, stuck_address, stuck_bit,
                 stuck_value);
      end
    end
  end
"""

# The read is either the plain array or the model's own read_word(), which
# applies the stuck bits of +sram_faultN. The copy's fault goes on top of it.
READ = re.compile(r"rd_out <= (mem\[addr_in\]|read_word\(addr_in\));")
FAULTY_READ = ("rd_out <= (stuck_armed && addr_in == stuck_address) ? "
               "(({word} & ~stuck_mask) | (stuck_value[0] ? stuck_mask : '0)) : {word};")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", type=int, default=19)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        memory = re.search(r"^\s*reg\s*\[(\d+):0\]\s*mem\s*\[[^\]]*\]\s*;\s*$", text, re.M)
        reads = READ.findall(text)
        if not memory or len(reads) != 1:
            print(f"fault models: {path} does not have the expected memory and read")
            return 1
        text = text[:memory.end()] + "\n" + FAULT.format(high=memory.group(1), faults=args.faults) + text[memory.end():]
        text = READ.sub(lambda match: FAULTY_READ.format(word=match.group(1)), text)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
    print(f"fault models: {len(args.models)} copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
