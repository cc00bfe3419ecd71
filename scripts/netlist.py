# Gate netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        yield token[1:] if token.startswith("\\") else token


# Give each cell's output pins from its simulation model
def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?:;|\)\s*;)", body, re.S):
                for item in declaration.group(1).split(","):
                    if re.match(r"\s*(input|inout)\b", item):
                        break
                    words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", item))
                    words = [word for word in words if word not in ("output", "wire", "reg", "logic")]
                    if words:
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path, top=None):
        self.ports = []
        self.instances = {}
        self.aliases = {}
        self._read(Path(path).read_text(), top)

    # Read the top module of a flat structural netlist
    def _read(self, text, top):
        stream = list(tokens(text))
        position = 0
        while True:
            try:
                position = stream.index("module", position)
            except ValueError:
                raise NetlistError(f"no module {top}") from None
            self.name = stream[position + 1]
            if top is None or self.name == top:
                break
            position += 1
        end = stream.index("endmodule", position)
        body = stream[position:end]
        position = body.index(";") + 1
        while position < len(body):
            statement_end = body.index(";", position)
            words = body[position:statement_end]
            position = statement_end + 1
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                width = 1
                names = words[1:]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports.append((words[0], name, width))
            elif words[0] in ("wire", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                equal = words.index("=")
                self.aliases[self._net(words[1:equal])] = self._net(words[equal + 1:])
            else:
                self._instance(words)

    def _net(self, words):
        if len(words) == 1:
            return words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        raise NetlistError(f"cannot read the net {' '.join(words)}")

    def _instance(self, words):
        if len(words) < 4 or words[2] != "(":
            raise NetlistError(f"cannot read the statement {' '.join(words[:12])}")
        instance = Instance(words[0], words[1])
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError(f"cannot read the pins of {instance.name}")
            pin = words[position + 1]
            depth = 0
            start = position + 3
            position = start
            while depth > 0 or words[position] != ")":
                depth += {"(": 1, ")": -1}.get(words[position], 0)
                position += 1
            expression = words[start:position]
            position += 1
            if expression and expression[0] == "{":
                items = " ".join(expression[1:-1]).split(" , ")
                for index, item in enumerate(reversed(items)):
                    instance.pins[f"{pin}[{index}]"] = self._net(item.split())
            elif expression:
                instance.pins[pin] = self._net(expression)
        if instance.name in self.instances:
            raise NetlistError(f"instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    # Give the driver (instance, pin) of every net
    def drivers(self, outputs):
        drivers = {}
        for instance in self.instances.values():
            if instance.cell not in outputs:
                raise NetlistError(f"no model gives the pins of {instance.cell} ({instance.name})")
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in outputs[instance.cell]:
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin)
        return drivers
