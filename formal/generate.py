#!/usr/bin/env python3
# ==============================================================================
# generate.py: mutated module copies for the mutant proofs
# ==============================================================================

import argparse
import pathlib
import sys

# ------------------------------------------------------------------------------
# Mutations
# ------------------------------------------------------------------------------

# Divider title ahead of which a mutant drives valid_pipe
DIVIDER_STAGE_0 = ("  // ---------------------------------------------------------------------------\n"
                   "  // Stage 0: overflow check\n")

# Each entry names the source file, the module, and the text edits that make
# the mutant. Every edit must match exactly once, so that a change to the RTL
# stops the proof instead of silently proving another design. The copy is
# renamed with the suffix _mutant, so the miter can hold both versions, except
# where it replaces the original in a control of the environment proof.
MUTATIONS = {
    # survivor 91: live_1 stuck at 1 in the write enable of err_ram1
    "m091": ("tcpr_terms.sv", "tcpr_terms", [
        ("assign err_ram1_wen   = live_1 && addr_1[0];",
         "assign err_ram1_wen   = 1'b1 && addr_1[0];"),
    ]),
    # control: err_ram1 written with the even beats in place of the odd ones
    "c091_ram": ("tcpr_terms.sv", "tcpr_terms", [
        ("assign err_ram1_wen   = live_1 && addr_1[0];",
         "assign err_ram1_wen   = live_1 && !addr_1[0];"),
    ]),
    # control: live_1 stuck at 1 in the live flag of stage 2
    "c091": ("tcpr_terms.sv", "tcpr_terms", [
        ("      live_2        <= live_1;",
         "      live_2        <= 1'b1;"),
    ]),
    # survivor 102: sym_ram1_wen stuck at 1
    "m102": ("tcpr_final_derotator.sv", "tcpr_final_derotator", [
        ("  logic [7:0]             write_address;",
         "  logic                   wen_unused;\n  logic [7:0]             write_address;"),
        ("      sym_ram1_wen <= 1'b0;",
         "      wen_unused <= 1'b0;"),
        ("      sym_ram1_wen <= window_live & write_address[0];",
         "      wen_unused <= window_live & write_address[0];"),
        ("  assign sym_ram1_waddr = write_word;",
         "  assign sym_ram1_wen   = 1'b1;\n  assign sym_ram1_waddr = write_word;"),
    ]),
    # control: sym_ram1_wen stuck at 0
    "c102": ("tcpr_final_derotator.sv", "tcpr_final_derotator", [
        ("  logic [7:0]             write_address;",
         "  logic                   wen_unused;\n  logic [7:0]             write_address;"),
        ("      sym_ram1_wen <= 1'b0;",
         "      wen_unused <= 1'b0;"),
        ("      sym_ram1_wen <= window_live & write_address[0];",
         "      wen_unused <= window_live & write_address[0];"),
        ("  assign sym_ram1_waddr = write_word;",
         "  assign sym_ram1_wen   = 1'b0;\n  assign sym_ram1_waddr = write_word;"),
    ]),
    # survivor 109: the reset of valid_pipe in the energy window is lost
    "m109": ("tcpr_energy_window.sv", "tcpr_energy_window", [
        ("      valid_pipe <= '0;\n", ""),
        ("      valid_pipe <= {valid_pipe[DEPTH-2:0], beat_valid};\n", ""),
        ("  assign window_live        = live_pipe[DEPTH-1];\n",
         "  always_ff @(posedge clk) begin\n    valid_pipe <= {valid_pipe[DEPTH-2:0], beat_valid};\n"
         "  end\n\n  assign window_live        = live_pipe[DEPTH-1];\n"),
    ]),
    # control of the environment: port_live falls without a reset
    "c_live": ("tcpr_input_stage.sv", "tcpr_input_stage", [
        ("      port_live        <= 1'b1;",
         "      port_live        <= cfg_load;"),
    ], False),
    # divider survivor: valid_pipe[1] stuck at 1, so stage 2 clocks every cycle
    "m_div_valid1": ("tcpr_divider.sv", "tcpr_divider", [
        ("  logic [STEPS-1:0] valid_pipe;\n",
         "  logic [STEPS-1:0] valid_pipe;\n  logic [STEPS-1:0] valid_register;\n"),
        ("      valid_pipe <= '0;", "      valid_register <= '0;"),
        ("      valid_pipe <= {valid_pipe[STEPS-2:0], valid};",
         "      valid_register <= {valid_pipe[STEPS-2:0], valid};"),
        (DIVIDER_STAGE_0,
         "  assign valid_pipe = {valid_register[STEPS-1:2], 1'b1, valid_register[0]};\n\n"
         + DIVIDER_STAGE_0),
    ]),
    # control: valid_pipe[1] stuck at 0
    "c_div_valid1": ("tcpr_divider.sv", "tcpr_divider", [
        ("  logic [STEPS-1:0] valid_pipe;\n",
         "  logic [STEPS-1:0] valid_pipe;\n  logic [STEPS-1:0] valid_register;\n"),
        ("      valid_pipe <= '0;", "      valid_register <= '0;"),
        ("      valid_pipe <= {valid_pipe[STEPS-2:0], valid};",
         "      valid_register <= {valid_pipe[STEPS-2:0], valid};"),
        (DIVIDER_STAGE_0,
         "  assign valid_pipe = {valid_register[STEPS-1:2], 1'b0, valid_register[0]};\n\n"
         + DIVIDER_STAGE_0),
    ]),
    # divider survivor: the gate of stage 2 stuck open
    "m_div_gate2": ("tcpr_divider.sv", "tcpr_divider", [
        ("      .enable  (valid_pipe[step-1]),",
         "      .enable  (step == 2 ? 1'b1 : valid_pipe[step-1]),"),
    ]),
    # control: the gate of stage 2 stuck closed
    "c_div_gate2": ("tcpr_divider.sv", "tcpr_divider", [
        ("      .enable  (valid_pipe[step-1]),",
         "      .enable  (step == 2 ? 1'b0 : valid_pipe[step-1]),"),
    ]),
    # divider survivor: the reset of valid_pipe is lost
    "m_div_reset": ("tcpr_divider.sv", "tcpr_divider", [
        ("    if (!core_rst_n) begin\n      valid_pipe <= '0;\n    end else begin\n"
         "      valid_pipe <= {valid_pipe[STEPS-2:0], valid};\n    end\n",
         "    valid_pipe <= {valid_pipe[STEPS-2:0], valid};\n"),
    ]),
    # control: the reset of valid_pipe active high
    "c_div_reset": ("tcpr_divider.sv", "tcpr_divider", [
        ("    if (!core_rst_n) begin\n      valid_pipe <= '0;",
         "    if (core_rst_n) begin\n      valid_pipe <= '0;"),
    ]),
    # divider copy for the lost reset of divide_valid, which is in the solver
    "m_div_copy": ("tcpr_divider.sv", "tcpr_divider", []),
    # bank survivor: the reset term removed from the window data bank enable
    "m_window_bank": ("tcpr_energy_window.sv", "tcpr_energy_window", [
        ("  assign data_enable = data_select | {BANKS{~core_rst_n}};",
         "  assign data_enable = data_select;"),
    ]),
    # control: the gate of window data bank 0 held open
    "c_window_bank": ("tcpr_energy_window.sv", "tcpr_energy_window", [
        ("  assign data_enable = data_select | {BANKS{~core_rst_n}};",
         "  assign data_enable = data_select | {{(BANKS-1){~core_rst_n}}, 1'b1};"),
    ]),
    # bank survivor: the reset term removed from the slicer energy bank enable
    "m_energy_bank": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("  assign energy_enable = energy_select | {ENERGY_BANKS{~core_rst_n}};",
         "  assign energy_enable = energy_select;"),
    ]),
    # control: the gate of energy bank 0 held open
    "c_energy_bank": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("  assign energy_enable = energy_select | {ENERGY_BANKS{~core_rst_n}};",
         "  assign energy_enable = energy_select | {{(ENERGY_BANKS-1){~core_rst_n}}, 1'b1};"),
    ]),
    # bank survivor: the reset term removed from the slicer sample bank enable
    "m_sample_bank": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("  assign sample_enable = sample_select | {SAMPLE_BANKS{~core_rst_n}};",
         "  assign sample_enable = sample_select;"),
    ]),
    # control: the gate of sample bank 0 held open
    "c_sample_bank": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("  assign sample_enable = sample_select | {SAMPLE_BANKS{~core_rst_n}};",
         "  assign sample_enable = sample_select | {{(SAMPLE_BANKS-1){~core_rst_n}}, 1'b1};"),
    ]),
    # bank survivor: the sample ring reset to its third bank
    "m_sample_ring": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("      sample_select <= SAMPLE_BANKS'(1);",
         "      sample_select <= SAMPLE_BANKS'(4);"),
    ]),
    # control: the sample ring reset to no bank
    "c_sample_ring": ("tcpr_slicer.sv", "tcpr_slicer", [
        ("      sample_select <= SAMPLE_BANKS'(1);",
         "      sample_select <= SAMPLE_BANKS'(0);"),
    ]),
    # slicer copy for the window data that the window bank survivor changes
    "m_slicer_copy": ("tcpr_slicer.sv", "tcpr_slicer", []),
    # control: the reset of live_pipe in the energy window is lost
    "c109": ("tcpr_energy_window.sv", "tcpr_energy_window", [
        ("      live_pipe  <= '0;\n", ""),
        ("      live_pipe  <= {live_pipe[DEPTH-2:0], beat_live};\n", ""),
        ("  assign window_live        = live_pipe[DEPTH-1];\n",
         "  always_ff @(posedge clk) begin\n    live_pipe <= {live_pipe[DEPTH-2:0], beat_live};\n"
         "  end\n\n  assign window_live        = live_pipe[DEPTH-1];\n"),
    ]),
}

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

def make_copy(rtl_dir, name):
    source, module, edits, *options = MUTATIONS[name]
    rename = options[0] if options else True
    text = (rtl_dir / source).read_text()
    header = f"module {module}\n"
    if text.count(header) != 1:
        sys.exit(f"generate.py: {name}: module {module} not found once in {source}")
    if rename:
        text = text.replace(header, f"module {module}_mutant\n")
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"generate.py: {name}: edit matches {count} times in {source}: {old.strip()!r}")
        text = text.replace(old, new)
    banner = "=" * 77
    return (f"// {banner}\n// {name}.sv: generated by formal/generate.py from rtl/{source}\n"
            f"// {banner}\n\n" + text.split(f"// {banner}\n", 2)[2].lstrip("\n"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*", default=sorted(MUTATIONS))
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        (out_dir / f"{name}.sv").write_text(make_copy(pathlib.Path(args.rtl), name))


if __name__ == "__main__":
    main()
