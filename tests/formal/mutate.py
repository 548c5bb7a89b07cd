#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (source, module, [(line, text on that line, replacement), ...])
MUTATIONS = {
    # sign-off lane mutant 23: left_sigma[3] stuck at 1 in the negative left test of row 3
    "context_left": ("rtl/lane/ebc_context.v", "ebc_context", [
        (100, "wire left_negative = left_sigma[row] & left_sign[row];",
         "wire left_negative = ((row == 3) ? 1'b1 : left_sigma[row]) & left_sign[row];"),
    ]),
    # not equivalent: left_sign[3] stuck at 1, so a positive left neighbour of row 3 counts as negative
    "context_left_sign": ("rtl/lane/ebc_context.v", "ebc_context", [
        (100, "wire left_negative = left_sigma[row] & left_sign[row];",
         "wire left_negative = left_sigma[row] & ((row == 3) ? 1'b1 : left_sign[row]);"),
    ]),
    # sign-off top mutant 94: pass_start stuck at 1 as the load condition of kind, so kind loads in every cycle and
    # the other pass registers keep their condition
    "modeler_pass": ("rtl/lane/ebc_modeler.v", "ebc_modeler", [
        (48, "kind <= pass_kind;", ""),
        (52, "end", "end\n    if (core_rst_n) begin\n      kind <= pass_kind;\n    end"),
    ]),
    # sign-off lane mutant 16: write_back stuck at 1 at the register file's write enable, so a word is written in
    # every cycle
    "regfile_write": ("rtl/lane/ebc_regfile_64x64.v", "ebc_regfile_64x64", [
        (18, ".wen_in    (write),", ".wen_in    (1'b1),"),
    ]),
    # sign-off top mutant 4: write_offset[9] stuck at 0 in lane 7's next start row, so a block of 512 to 1,023 or
    # 1,536 to 2,047 bytes moves the next block's start 64 rows lower
    "ring_start": ("rtl/lane/ebc_ring.v", "ebc_ring", [
        (117, "write_start <= write_start + write_offset[11:3];",
         "write_start <= write_start + {write_offset[11:10], 1'b0, write_offset[8:3]};"),
    ]),
    # sign-off lane mutant 7 of the third draw: write_offset[10] stuck at 1 in the next start row, so a block under
    # 1,024 bytes moves the next block's start 128 rows on
    "ring_start_high": ("rtl/lane/ebc_ring.v", "ebc_ring", [
        (117, "write_start <= write_start + write_offset[11:3];",
         "write_start <= write_start + (write_offset[11:3] | 9'h080);"),
    ]),
    # sign-off top mutant 12 of the second draw: write_start[1] stuck at 0 at the register's output, so every start
    # row, write address and drain row of lane 7 is taken with bit 1 clear
    "ring_start_bit": ("rtl/lane/ebc_ring.v", "ebc_ring", [
        (23, "reg [8:0]  write_start;", "reg [8:0]  write_start_q;\n  wire [8:0] write_start = write_start_q & 9'h1fd;"),
        (113, "write_start <= 9'd0;", "write_start_q <= 9'd0;"),
        (117, "write_start <= write_start + write_offset[11:3];", "write_start_q <= write_start + write_offset[11:3];"),
    ]),
    # the same mutation at write_offset[3], so a block of 8 bytes moves the next block's start one row lower
    "ring_start_row": ("rtl/lane/ebc_ring.v", "ebc_ring", [
        (117, "write_start <= write_start + write_offset[11:3];",
         "write_start <= write_start + {write_offset[11:4], 1'b0};"),
    ]),
    # lane draw 3 mutant 0: pass_running inverted in stream_active, so the word stream counts as active only outside
    # a pass
    "modeler_stream": ("rtl/lane/ebc_modeler.v", "ebc_modeler", [
        (62, "wire        stream_active = pass_running & (remaining != 64'd0);",
         "wire        stream_active = !pass_running & (remaining != 64'd0);"),
    ]),
    # top draw 2 mutant 17: the near test of row 3 stuck at 1 in the current word's member test of column 1. Both
    # of the current word's member tests of columns 0 and 1 are inverted here, which covers any value they can take
    "modeler_member": ("rtl/lane/ebc_modeler.v", "ebc_modeler", [
        (234, "(after_selected & cur_static & ~(4'b0001 << right_column))",
         "(after_selected & {cur_static[3:2], ~cur_static[1:0]} & ~(4'b0001 << right_column))"),
    ]),
    # not equivalent: the candidates without the mask of the columns after the selected one, so that the current
    # word's member tests of columns 0 and 1 are read
    "modeler_member_all": ("rtl/lane/ebc_modeler.v", "ebc_modeler", [
        (234, "(after_selected & cur_static & ~(4'b0001 << right_column))",
         "(cur_static & ~(4'b0001 << right_column))"),
    ]),
    # top draw 3 mutant 96: the pass-wait branch of pass_kind taken in every state, so the set-up of a block no longer
    # sets the kind to CLEANUP and a pass end would move it in any state
    "ctrl_kind": ("rtl/lane/ebc_lane_ctrl.v", "ebc_lane_ctrl", [
        (232, "pass_kind <= CLEANUP;", ""),
        (269, "endcase", "endcase\n      if (pass_done && !pass_last) begin\n"
         "        pass_kind <= (pass_kind == CLEANUP) ? SIGNIFICANCE :\n"
         "                     (pass_kind == SIGNIFICANCE) ? REFINEMENT : CLEANUP;\n"
         "      end"),
    ]),
    # top draw 2 mutant at ebc_reset_sync.v:26: test_mode stuck at 0 at the inverter of the core synchronizer's
    # bypass, so the bypass becomes test_mode & rst_n_in | stage2
    "reset_bypass": ("rtl/common/ebc_reset_sync.v", "ebc_reset_sync", [
        (27, ".A (test_mode),", ".A (1'b0),"),
    ]),
    # not equivalent: test_mode stuck at 0 at the bypass's first input, so the raw reset never bypasses the stages
    "reset_bypass_lost": ("rtl/common/ebc_reset_sync.v", "ebc_reset_sync", [
        (32, ".A1 (test_mode),", ".A1 (1'b0),"),
    ]),
    # top draw 2 mutant 6: mode[0] stuck at 0 in the ingress idle term, so a gap in a block load reads as idle
    "ingress_idle": ("rtl/top/ebc_ingress.v", "ebc_ingress", [
        (42, "(mode == MODE_IDLE) && !beat_valid", "({mode[2:1], 1'b0} == MODE_IDLE) && !beat_valid"),
    ]),
    # not equivalent: mode[1] stuck at 0 in the same term, so a gap in a configuration packet reads as idle
    "ingress_config": ("rtl/top/ebc_ingress.v", "ebc_ingress", [
        (42, "(mode == MODE_IDLE) && !beat_valid", "({mode[2], 1'b0, mode[0]} == MODE_IDLE) && !beat_valid"),
    ]),
    # not a mutant: blocks of two beats, so that lane 7 is dealt a block within a short bounded run
    "ingress_short": ("rtl/top/ebc_ingress.v", "ebc_ingress", [
        (82, "if (position == 8'd255) begin", "if (position == 8'd1) begin"),
        (101, "if (position == 8'd255) begin", "if (position == 8'd1) begin"),
    ]),
    # the idle mutant of top draw 2 with blocks of two beats
    "ingress_idle_short": ("rtl/top/ebc_ingress.v", "ebc_ingress", [
        (42, "(mode == MODE_IDLE) && !beat_valid", "({mode[2:1], 1'b0} == MODE_IDLE) && !beat_valid"),
        (82, "if (position == 8'd255) begin", "if (position == 8'd1) begin"),
        (101, "if (position == 8'd255) begin", "if (position == 8'd1) begin"),
    ]),
    # top draw 2 mutant 10: zero_pending || zero_block inverted in the logic of rec_end only, so rec_end is set in
    # every cycle with neither a rate record nor an all-zero block, and holds its value in the cycle of an all-zero
    # block's record
    "recorder_end": ("rtl/lane/ebc_recorder.v", "ebc_recorder", [
        (178, "rec_end <= 1'b0;", ""),
        (191, "rec_end <= 1'b1;", ""),
        (198, "rec_end <= rate_last;", ""),
        (207, "rec_end <= 1'b1;", ""),
        (217, "end", "end\n\n  always @(posedge core_clk) begin\n"
         "    if (!core_rst_n) begin\n"
         "      rec_end <= 1'b0;\n"
         "    end else if (rate_valid) begin\n"
         "      if (rate_over) begin\n"
         "        rec_end <= 1'b1;\n"
         "      end else begin\n"
         "        rec_end <= rate_last;\n"
         "      end\n"
         "    end else if (!(zero_pending || zero_block)) begin\n"
         "      rec_end <= 1'b1;\n"
         "    end\n"
         "  end"),
    ]),
    # not equivalent: the all-zero record leaves rec_end as it is, so an all-zero first block after reset ends
    # without rec_end
    "recorder_end_held": ("rtl/lane/ebc_recorder.v", "ebc_recorder", [
        (207, "rec_end <= 1'b1;", ""),
    ]),
    # not equivalent: the byte stage also sends a pass end at the fifth phase of a flush, so a flushed pass end step
    # gives two
    "byte_out_twice": ("rtl/lane/ebc_mq_byte_out.v", "ebc_mq_byte_out", [
        (277, "pass_valid <= step & work_kind & ~discard & pass_done;",
         "pass_valid <= step & work_kind & ~discard & (pass_done | (phase == 3'd5));"),
    ]),
    # not equivalent: the tile store marks its buffer full at every beat, so a block can start before its last beat
    "tile_full_early": ("rtl/lane/ebc_tile_store.v", "ebc_tile_store", [
        (64, "wire load_done = tile_valid & tile_last;", "wire load_done = tile_valid;"),
    ]),
    # not a mutant: the rate controller without its two latency assertions, whose |=> read_slang does not take
    "rate_ctrl": ("rtl/top/ebc_rate_ctrl.v", "ebc_rate_ctrl", [
        (657, "first_beat_latency: assert property (@(posedge clk) disable iff (!rst_n)", ""),
        (658, "first_beat_pending |=> (first_beat_wait <= LATENCY_LIMIT));", ""),
        (660, "decision_latency: assert property (@(posedge clk) disable iff (!rst_n)", ""),
        (661, "decision_pending |=> (decision_wait <= LATENCY_LIMIT));", ""),
    ]),
}

# copies that keep their module name, because no proof reads them beside the original
KEEP_NAME = {"rate_ctrl", "ingress_short", "byte_out_twice", "tile_full_early"}


def mutate(name, output):
    source, module, edits = MUTATIONS[name]
    lines = (ROOT / source).read_text().splitlines(keepends=True)
    for line, before, after in edits:
        if before not in lines[line - 1]:
            sys.exit(f"{source}:{line} no longer holds '{before}'")
        lines[line - 1] = lines[line - 1].replace(before, after, 1)
    text = "".join(lines)

    # the copy gets a module name of its own, so both can be read into one design
    if name not in KEEP_NAME:
        text, renamed = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
        if renamed != 1:
            sys.exit(f"{source}: module {module} not found once")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTATIONS))
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    mutate(arguments.name, arguments.output)


if __name__ == "__main__":
    main()
