import argparse
import json
import os
import re
import sys

# Gates that the design plan (Clock gating) lets go without a reset term
NO_RESET = {
    ("ipc_apb_regs", "u_request_gate"): "the APB request word has no reset",
    ("ipc_apb_regs", "u_capture_gate"): "the APB capture word has no reset",
    ("ipc_apb_regs", "u_command_gate"): "the APB command word has no reset",
    ("ipc_tap", "u_data_gate"): "the TAP's data register has no reset",
}
CLOSED_IN_RESET = {
    ("ipc_apb_regs", "u_response_gate"): "held closed in a core reset, so the word that the APB side samples never changes",
}
DOMAIN_RESET = {"pclk": "presetn"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def bracketed(text, start):
    """The text inside the parenthesis that opens at text[start], and the index after its close."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise ValueError(f"unbalanced parenthesis at {text[start:start + 60]!r}")


def terms(expression, operator):
    """Top-level operands of an OR ('|') or AND ('&') chain; a reduction operator stays with its operand."""
    expression = expression.strip()
    while expression.startswith("(") and bracketed(expression, 0)[1] == len(expression):
        expression = expression[1:-1].strip()
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(expression):
        char = expression[index]
        depth += char == "("
        depth -= char == ")"
        if depth == 0 and char == operator and not (current.strip() == "" or current.rstrip()[-1] in "|&~!^=<>?:("):
            parts.append(current.strip())
            current = ""
            index += 2 if expression[index + 1:index + 2] == operator else 1
            continue
        current += char
        index += 1
    parts.append(current.strip())
    if len(parts) == 1:
        return parts
    return [term for part in parts for term in terms(part, operator)]


def bare(term):
    term = term.strip()
    while term.startswith("(") and term.endswith(")") and bracketed(term, 0)[1] == len(term):
        term = term[1:-1].strip()
    return re.sub(r"\s+", "", term)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the source tree (rtl, design.json)")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    files = json.load(open(os.path.join(args.source, "design.json")))["files"]

    # GATES
    gates = []
    for path in files:
        text = strip_comments(open(os.path.join(args.source, path)).read())
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not module:
            continue
        assigns = {name: value for name, value in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]*);", text)}
        for found in re.finditer(r"\bipc_clock_gate\s+(\w+)\s*\(", text):
            body, _ = bracketed(text, found.end() - 1)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(", body):
                pins[pin[1]], _ = bracketed(body, pin.end() - 1)
            enable = pins.get("enable", "")
            for _ in range(3):
                if re.fullmatch(r"\s*\w+\s*", enable) and enable.strip() in assigns:
                    enable = assigns[enable.strip()]
            gates.append((module[1], found[1], bare(pins.get("clk", "")), " ".join(enable.split())))

    # RULE
    problems = []
    lines = []
    excepted = 0
    for module, instance, clock, enable in gates:
        key = (module, instance)
        reset = DOMAIN_RESET.get(clock, "rst_n")
        if key in NO_RESET:
            verdict = f"no reset term allowed: {NO_RESET[key]}"
            excepted += 1
        elif key in CLOSED_IN_RESET:
            closed = reset in [bare(term) for term in terms(enable, "&")]
            verdict = f"closed in reset: {CLOSED_IN_RESET[key]}" if closed else f"not ANDed with {reset}"
            excepted += 1
            if not closed:
                problems.append(f"{instance} in {module}")
        else:
            ored = any(bare(term) in (f"~{reset}", f"!{reset}") for term in terms(enable, "|"))
            verdict = f"ORed with ~{reset}" if ored else f"no ~{reset} term"
            if not ored:
                problems.append(f"{instance} in {module}")
        lines.append(f"  {module:20s} {instance:20s} {verdict}")

    found = {(module, instance) for module, instance, _, _ in gates}
    missing = sorted(f"{instance} in {module}" for module, instance in list(NO_RESET) + list(CLOSED_IN_RESET)
                     if (module, instance) not in found)

    # REPORT
    with open(args.report, "w") as handle:
        handle.write(f"Reset terms of the clock gate enables in the RTL of {args.source}\n\n")
        handle.write("\n".join(lines) + "\n")
        if missing:
            handle.write(f"\nExcepted gates not in the design: {', '.join(missing)}\n")

    if not gates:
        print("CHECK gate-resets FAIL no clock gate found in the RTL")
        sys.exit(1)
    if missing:
        print(f"CHECK gate-resets FAIL excepted gates not in the design: {', '.join(missing)}")
        sys.exit(1)
    if problems:
        print(f"CHECK gate-resets FAIL {len(problems)} of {len(gates)} gate instances without their reset term: {', '.join(problems)}")
        sys.exit(1)
    print(f"CHECK gate-resets PASS {len(gates)} gate instances, {len(gates) - excepted} ORed with their domain's reset, "
          f"{excepted} excepted by the plan")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK gate-resets FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
