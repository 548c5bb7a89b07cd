import os
import re

from netlist import CELL_SUFFIX

PLATFORM_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "dff.v", "empty.v"]

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @({edge} CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
"""

FLOP = """module {name} ({output}, D, CLK);
  output reg {output};
  input D, CLK;

  always @({edge} CLK) begin
    {output} <= {value};
  end

endmodule
"""

RESET_FLOP = """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(*) begin
    if ({level}) begin
      Q = D;
    end
  end

endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
"""


def sequential_model(cell):
    # the platform's sequential models rest on UDP tables and timing-check delays, which the simulator does not
    # run, so these cells get plain behavioural models
    name = cell
    if re.match(r"SDFH", cell):
        return SCAN_FLOP.format(name=name, edge="posedge")
    if re.match(r"SDFL", cell):
        return SCAN_FLOP.format(name=name, edge="negedge")
    if re.match(r"DFFHQNx", cell):
        return FLOP.format(name=name, output="QN", edge="posedge", value="~D")
    if re.match(r"DFFLQNx", cell):
        return FLOP.format(name=name, output="QN", edge="negedge", value="~D")
    if re.match(r"DFFHQx", cell):
        return FLOP.format(name=name, output="Q", edge="posedge", value="D")
    if re.match(r"DFFLQx", cell):
        return FLOP.format(name=name, output="Q", edge="negedge", value="D")
    if re.match(r"DFFASRHQNx", cell):
        return RESET_FLOP.format(name=name)
    if re.match(r"DHLx", cell):
        return LATCH.format(name=name, level="CLK")
    if re.match(r"DLLx", cell):
        return LATCH.format(name=name, level="!CLK")
    if re.match(r"ICGx", cell):
        return CLOCK_GATE.format(name=name)
    return None


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    names.add(found.group(1))
    return names


def prepare(netlists, stdcell_dir, macro_files, out_dir):
    # every cell of the copies is put on its RVT model, since the platform has models of that flavour only
    os.makedirs(out_dir, exist_ok=True)
    platform = [os.path.join(stdcell_dir, name) for name in PLATFORM_FILES]
    for path in platform + list(macro_files):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    known = defined_modules(platform + list(macro_files))

    copies = []
    needed = set()
    for path in netlists:
        copy = os.path.join(out_dir, os.path.basename(path).replace(".v", "_sim.v"))
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                line = CELL_SUFFIX.sub("_ASAP7_75t_R", line)
                found = re.match(r"\s*(\w+_ASAP7_75t_R)\s", line)
                if found:
                    needed.add(found.group(1))
                target.write(line)
        copies.append(copy)

    own = []
    missing = []
    for cell in sorted(needed - known):
        text = sequential_model(cell)
        if text is None:
            missing.append(cell)
            continue
        model = os.path.join(out_dir, f"{cell}.v")
        with open(model, "w") as handle:
            handle.write(text)
        own.append(model)
    if missing:
        raise LookupError("no simulation model for " + ", ".join(missing))
    return platform + list(macro_files) + own + copies
