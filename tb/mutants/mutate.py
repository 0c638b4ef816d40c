"""Write one mutant of an RTL module for an equivalence proof."""

import argparse
import pathlib
import sys

# Each mutant: source file, text replaced and its replacement; the module is renamed with a _mutant suffix
MUTANTS = {
    # Chien term updates with output_active stuck at 1 as their condition
    "chien_lambda_term": (
        "rtl/ifl_rs_chien_forney.sv",
        "      end else if (output_active) begin\n        lambda_term[k] <=",
        "      end else if (1'b1) begin\n        lambda_term[k] <=",
    ),
    "chien_omega_term": (
        "rtl/ifl_rs_chien_forney.sv",
        "      end else if (output_active) begin\n        omega_term[i] <=",
        "      end else if (1'b1) begin\n        omega_term[i] <=",
    ),
    # Bit 6 of syndrome 6 read inverted at the register's output
    "syndrome_q": (
        "rtl/ifl_rs_syndrome.sv",
        "  // Evaluate r(alpha^i) by Horner's rule, one byte a cycle\n"
        "  for (genvar i = 0; i < 16; i++) begin : g_root\n"
        "    always_ff @(posedge clk or negedge rst_n) begin\n"
        "      if (!rst_n) begin\n"
        "        syndrome[i] <= '0;\n"
        "      end else if (in_valid & in_cw_start) begin\n"
        "        syndrome[i] <= in_byte;\n"
        "      end else if (in_valid & collecting) begin\n"
        "        syndrome[i] <= gf_mul(syndrome[i], gf_alpha_power(i)) ^ in_byte;\n",
        "  logic [15:0][7:0] stored;\n"
        "  assign syndrome = stored ^ (128'd1 << 54);\n"
        "  for (genvar i = 0; i < 16; i++) begin : g_root\n"
        "    always_ff @(posedge clk or negedge rst_n) begin\n"
        "      if (!rst_n) begin\n"
        "        stored[i] <= '0;\n"
        "      end else if (in_valid & in_cw_start) begin\n"
        "        stored[i] <= in_byte;\n"
        "      end else if (in_valid & collecting) begin\n"
        "        stored[i] <= gf_mul(syndrome[i], gf_alpha_power(i)) ^ in_byte;\n",
    ),
    # Refused case: output_active stuck at 1 where the pipeline takes it as valid, which the outputs show
    "chien_stage1_valid": (
        "rtl/ifl_rs_chien_forney.sv",
        "      stage1_valid   <= output_active;",
        "      stage1_valid   <= 1'b1;",
    ),
}


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args(argv)
    source, old, new = MUTANTS[args.mutant]
    text = pathlib.Path(source).read_text()
    if text.count(old) != 1:
        print(f"mutate: the text of {args.mutant} occurs {text.count(old)} times in {source}, not once")
        return 1
    module = pathlib.Path(source).stem
    text = text.replace(old, new).replace(f"module {module}", f"module {module}_mutant", 1)
    pathlib.Path(args.output).write_text(text)
    print(f"mutate: {args.mutant} from {source} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
