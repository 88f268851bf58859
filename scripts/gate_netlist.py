# ==============================================================================
# gate_netlist.py : reader of flat gate-level Verilog netlists
# ==============================================================================

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d+'[bhd][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=~&|^])
""", re.VERBOSE)

MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text: {gap.strip()[:60]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise ValueError(f"unparsed text: {text[position:].strip()[:60]!r}")


class Netlist:
    """One flat module: ports, vector widths, instances with pin expressions.

    A pin expression is a list of bits, each a net bit name ("n" or "n[3]") or
    a constant "0" / "1"."""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._read(open(path).read())

    # --------------------------------------------------------------------------
    # Parsing
    # --------------------------------------------------------------------------

    def _read(self, text):
        items = list(tokens(strip_comments(text)))
        index = 0

        def peek(offset=0):
            return items[index + offset] if index + offset < len(items) else (None, None)

        def take(expected=None):
            nonlocal index
            kind, value = items[index]
            if expected is not None and value != expected:
                raise ValueError(f"{self.path}: expected {expected!r}, found {value!r}")
            index += 1
            return kind, value

        take("module")
        self.name = take()[1]
        take("(")
        while peek()[1] != ")":
            kind, value = take()
            if value != ",":
                self.ports.append(value)
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, word = take()
            if word in ("input", "output", "wire", "inout"):
                width = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()[1]
                    if word != "wire":
                        self.direction[name] = word
                    if width is not None:
                        self.ranges[name] = width
                    if take()[1] == ";":
                        break
            elif word == "assign":
                left = self._expression(take, peek)
                take("=")
                right = self._expression(take, peek)
                take(";")
                self.assigns.append((left, right))
            else:
                master = word
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = self._expression(take, peek) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (master, pins)

    def _expression(self, take, peek):
        if peek()[1] == "{":
            take("{")
            bits = []
            while True:
                bits.extend(self._expression(take, peek))
                if take()[1] == "}":
                    return bits
        kind, value = take()
        if kind == "const":
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0]]
            number = int(digits[1:].replace("_", ""), base)
            width = int(size)
            return [str((number >> bit) & 1) for bit in reversed(range(width))]
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            take("]")
            return [f"{value}[{msb}]"]
        if value in self.ranges:
            msb, lsb = self.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    # --------------------------------------------------------------------------
    # Queries
    # --------------------------------------------------------------------------

    @staticmethod
    def is_register(master):
        return re.match(r"(DFF|SDF)", master) is not None

    @staticmethod
    def is_clock_gate(master):
        return master.startswith("ICG")

    @staticmethod
    def is_macro(master):
        return master in MACRO_OUTPUTS

    def is_sequential(self, master):
        return self.is_register(master) or self.is_clock_gate(master) or self.is_macro(master) \
            or re.match(r"(DHL|DLL)", master) is not None

    @staticmethod
    def output_pins(master, pins):
        if master in MACRO_OUTPUTS:
            return [pin for pin in pins if pin in MACRO_OUTPUTS[master]]
        if master.startswith(("DFF", "SDF")):
            return [pin for pin in pins if pin in ("Q", "QN")]
        if master.startswith("ICG"):
            return ["GCLK"]
        return [pin for pin in pins if pin in ("Y", "CON", "SN", "H", "L", "QN", "Q")]
