#!/usr/bin/env python3
# ============================================================================
# fault_models.py : SRAM model copies with one optional stuck bit
# ============================================================================

import argparse
import os
import re
import sys

FAULT = """
  // Stuck bit, armed by plusargs when the instance path ends in +fault_instance
  string              fault_instance;
  reg                 fault_armed = 1'b0;
  reg   [{high}:0]    fault_mask  = '0;
  integer             fault_address;
  integer             fault_bit;
  integer             fault_value;
  string              fault_here;

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\\\" && path[index] != " ") result = {{result, path.substr(index, index)}};
    end
    return result;
  endfunction

  initial begin
    fault_here = plain_path($sformatf("%m"));
    if ($value$plusargs("fault_instance=%s", fault_instance)
        && fault_here.len() >= fault_instance.len()
        && fault_here.substr(fault_here.len() - fault_instance.len(), fault_here.len() - 1) == fault_instance) begin
      if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
      if (!$value$plusargs("fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("fault_value=%d", fault_value)) fault_value = 0;
      fault_mask[fault_bit] = 1'b1;
      fault_armed = 1'b1;
      $display("fault armed: %s address %0d bit %0d stuck at %0d", fault_here, fault_address, fault_bit,
               fault_value);
    end
  end
"""

READ = "rd_out <= (fault_armed && addr_in == fault_address) ? ((mem[addr_in] & ~fault_mask) | (fault_value[0] ? fault_mask : '0)) : mem[addr_in];"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        memory = re.search(r"^\s*reg\s*\[(\d+):0\]\s*mem\s*\[[^\]]*\]\s*;\s*$", text, re.M)
        if not memory or text.count("rd_out <= mem[addr_in];") != 1:
            print(f"fault models: {path} does not have the expected memory and read")
            return 1
        text = text[:memory.end()] + "\n" + FAULT.format(high=memory.group(1)) + text[memory.end():]
        text = text.replace("rd_out <= mem[addr_in];", READ)
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            handle.write(text)
    print(f"fault models: {len(args.models)} copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
