#!/usr/bin/env python3
import argparse
import re
import sys

POLYNOMIAL = 0x0040_0007
MASK = 0xFFFF_FFFF

# march c-: direction, value read, value written
ELEMENTS = [
    (+1, None, 0),
    (+1, 0, 1),
    (+1, 1, 0),
    (-1, 0, 1),
    (-1, 1, 0),
    (+1, 0, None),
]

KINDS = {"data": "read data", "both": "address of reads and writes", "read": "read address",
         "write": "write address"}

# macro: words, width, read data pin, read address pin, write address pin
MACROS = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (256, 32, "A_DOUT", "A_BIST_ADDR", "A_BIST_ADDR"),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (512, 32, "B_DOUT", "B_BIST_ADDR", "A_BIST_ADDR"),
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (256, 64, "A_DOUT", "A_BIST_ADDR", "A_BIST_ADDR"),
}


def sram_site(number):
    if number == 0:
        return None, "u_fir_hist/u_macro"
    if number in (1, 2):
        return None, f"u_map{number - 1}/u_macro"
    if 3 <= number <= 10:
        memory = "u_rover_mem" if number % 2 else "u_ref_mem"
        return f"u_slice{(number - 3) // 2}", f"{memory}/u_macro"
    raise SystemExit(f"march_faults: no SRAM {number}")


# netlist: the macro instance and its pin connections

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


def read_module(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise SystemExit(f"march_faults: {path} has no module {module}")
    return [TOKEN.findall(statement) for statement in found.group(1).split(";")]


def macro_pins(statements, instance):
    for tokens in statements:
        if len(tokens) > 2 and tokens[1] == "\\" + instance and tokens[2] == "(":
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and tokens[index + 2] == "(":
                    close = tokens.index(")", index + 3)
                    pins[tokens[index + 1]] = tokens[index + 3:close]
                    index = close
                index += 1
            return tokens[0], pins
    raise SystemExit(f"march_faults: no instance {instance}")


# reference march c- over one SRAM with the fault applied

def misr(state, data):
    feedback = POLYNOMIAL if state & 0x8000_0000 else 0
    return ((state << 1) & MASK) ^ feedback ^ data


def march(words, width, fault=None):
    kind, bit, value = fault or ("", 0, 0)
    ones = (1 << width) - 1

    def stuck(number, applies):
        if not applies:
            return number
        return number | (1 << bit) if value else number & ~(1 << bit)

    memory = [None] * words
    signature = 0
    failed = False
    for direction, expected, written in ELEMENTS:
        order = range(words) if direction > 0 else range(words - 1, -1, -1)
        for address in order:
            if expected is not None:
                word = memory[stuck(address, kind in ("read", "both"))]
                if word is None:
                    raise SystemExit(f"march_faults: the read of word {address} meets a word never written, "
                                     "so its data and the signature are unknown")
                word = stuck(word, kind == "data")
                failed |= word != (ones if expected else 0)
                for half in range(width // 32):
                    signature = misr(signature, (word >> (32 * half)) & MASK)
            if written is not None:
                memory[stuck(address, kind in ("write", "both"))] = ones if written else 0
    return failed, signature


def locate(options, sram, pin, bit):
    block, instance = sram_site(sram)
    statements = read_module(options.slice_netlist if block else options.top_netlist,
                             "caf_slice" if block else "kluang_caf")
    macro, pins = macro_pins(statements, instance)
    if macro not in MACROS:
        raise SystemExit(f"march_faults: {instance} is a {macro}, not a macro of the MBIST")
    # the single-port macros read and write at one BIST address, the two-port one writes on
    # port A and reads on port B, so a stuck bit aliases both accesses or the reads alone
    read_data, read_address, write_address = MACROS[macro][2:]
    if pin == read_data:
        kind = "data"
    elif pin == read_address == write_address:
        kind = "both"
    elif pin == read_address:
        kind = "read"
    elif pin == write_address:
        kind = "write"
    else:
        raise SystemExit(f"march_faults: {pin} is neither the read data nor a BIST address of {macro}")

    # a pin joined by a concatenation keeps the force on the macro's side; a bus net joined
    # whole can be merged with the net outside, and the force would then reach its driver
    expression = pins.get(pin, [])
    if expression[:1] != ["{"]:
        raise SystemExit(f"march_faults: {instance}.{pin} is not joined by a concatenation")
    bits = [token for token in expression if token not in "{},"]
    if not 0 <= bit < len(bits):
        raise SystemExit(f"march_faults: {instance}.{pin} has {len(bits)} bits, no bit {bit}")
    net = bits[len(bits) - 1 - bit]
    scope = f"dut.{block}.\\{instance}" if block else f"dut.\\{instance}"
    site = f"{block}/{instance}" if block else instance
    return {"site": site, "scope": scope, "macro": macro, "net": net, "kind": kind}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", help="SRAM-PIN-BIT-VALUE, for example 7-A_DOUT-12-0")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--args", required=True, help="simulator defines and plusargs of the run")
    parser.add_argument("--inject-into", type=int, help="force the pin of this SRAM instead")
    parser.add_argument("--expect-sram", type=int, help="expect this SRAM to fail instead")
    options = parser.parse_args()

    try:
        sram, pin, bit, value = options.fault.split("-")
        sram, bit, value = int(sram), int(bit), int(value)
    except ValueError:
        raise SystemExit(f"march_faults: fault {options.fault!r} is not SRAM-PIN-BIT-VALUE")
    if value not in (0, 1):
        raise SystemExit(f"march_faults: stuck value {value}")

    # reference run of the named SRAM
    named = locate(options, sram, pin, bit)
    words, width = MACROS[named["macro"]][:2]
    good_failed, good = march(words, width)
    failed, signature = march(words, width, (named["kind"], bit, value))
    if good_failed or not failed or signature == good:
        raise SystemExit(f"march_faults: the reference does not tell {options.fault} from a good SRAM")

    # the forced SRAM and the one expected to fail, the same but in a run that must fail
    forced = named if options.inject_into is None else locate(options, options.inject_into, pin, bit)
    if forced["macro"] != named["macro"]:
        raise SystemExit(f"march_faults: SRAM {options.inject_into} is a {forced['macro']}, not a {named['macro']}")
    expected = sram if options.expect_sram is None else options.expect_sram

    with open(options.args, "w") as stream:
        stream.write("\n".join([
            f"+define+FAULT_MACRO={forced['scope']}",
            f"+define+FAULT_PIN={pin}[{bit}]",
            f"+define+FAULT_VALUE={value}",
            f"+fault_site={forced['site']}.{pin}[{bit}]",
            f"+fault_sram={expected}",
            f"+fault_signature={signature:08x}",
        ]) + "\n")
    print(f"{options.fault}: {forced['site']}.{pin}[{bit}] ({KINDS[forced['kind']]}, net {forced['net']}) stuck at {value}, "
          f"reference FAIL {int(failed)}, signature 0x{signature:08x} (good 0x{good:08x}), "
          f"FAIL bit {expected} expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
