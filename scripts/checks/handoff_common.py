import re
from pathlib import Path


class CheckError(Exception):
    pass


def netlist_ports(path, module):
    """Ports of one module of a netlist, bit by bit, with their direction."""
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, flags=re.M | re.S)
    if not found:
        raise CheckError(f"{path} has no module {module}")
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                 found.group(1), flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"\\?[\w$\[\]]+", name):
                raise CheckError(f"{path}: port declaration not understood: {direction} {name}")
            if low_high:
                high, low = map(int, low_high[1:-1].split(":"))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} declares no port")
    return ports


def constant_outputs(path, module, outputs):
    """The outputs among those named that a tie cell drives, directly or through buffers and inverters."""
    text = Path(path).read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, flags=re.M | re.S)
    if not found:
        raise CheckError(f"{path} has no module {module}")
    drivers = {}
    for cell, body in re.findall(r"^\s*((?:TIE|BUF|INV|HB)\w*)\s+\S+\s*\((.*?)\);", found.group(1), flags=re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", body))
        if cell.startswith("TIE"):
            for net in pins.values():
                drivers[net] = None
        elif "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = pins["A"]
    constant = set()
    for name in outputs:
        net, steps = name, 0
        while net in drivers and drivers[net] is not None and steps < 100:
            net, steps = drivers[net], steps + 1
        if net in drivers and drivers[net] is None:
            constant.add(name)
    return constant
