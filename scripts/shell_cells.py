import hashlib
import json
import re

ROLE_PREFIX = "role."

# nextpnr adds carry cells of its own (feed-ins and feed-outs of a chain) and
# numbers them across the whole design, so their names differ between the
# variants. Each is renamed after the nearest named cell on its chain.
GENERATED = "$nextpnr_"
GENERATED_PREFIX = re.compile(r"^(\$nextpnr_[A-Za-z0-9]+_\d+)(\$.*)?$")


def top_module(routed):
    modules = routed["modules"]
    return modules.get("lane_top") or modules.get("top") or next(iter(modules.values()))


def stable_names(carry_ports):
    """Map every cell to a name free of nextpnr's counters.

    carry_ports gives each cell's FCI and FCO nets, under any net key."""
    driver = {}
    sink = {}
    for name, ports in carry_ports.items():
        if ports.get("FCO") is not None:
            driver[ports["FCO"]] = name
        if ports.get("FCI") is not None:
            sink[ports["FCI"]] = name

    def walk(name, port, step_to):
        steps = 0
        while name.startswith(GENERATED):
            name = step_to.get(carry_ports.get(name, {}).get(port))
            if name is None:
                return None, 0
            steps += 1
        return name, steps

    names = {}
    for name in carry_ports:
        if not name.startswith(GENERATED):
            names[name] = name
            continue
        anchor, steps = walk(name, "FCI", driver)
        if anchor is not None:
            names[name] = f"{anchor}+{steps}"
            continue
        anchor, steps = walk(name, "FCO", sink)
        names[name] = f"{anchor}-{steps}" if anchor is not None else name
    return names


def routed_names(module):
    carry_ports = {}
    for name, cell in module["cells"].items():
        ports = {}
        for port in ("FCI", "FCO"):
            connection = cell["connections"].get(port) or []
            ports[port] = connection[0] if connection and isinstance(connection[0], int) else None
        carry_ports[name] = ports
    return stable_names(carry_ports)


def is_shell(stable_name):
    # The packer's constant drivers serve both sides, and the packer pairs each
    # with a flop whose data input is constant, which can be a role flop. A
    # lock that fixed the driver alone left that flop without a legal bel.
    return not stable_name.startswith((ROLE_PREFIX, "$PACKER_"))


def shell_placement(routed):
    module = top_module(routed)
    names = routed_names(module)
    placement = {}
    for name, cell in module["cells"].items():
        if not is_shell(names[name]):
            continue
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel:
            placement[names[name]] = bel
    return placement


def stable_net_name(net_name, names):
    match = GENERATED_PREFIX.match(net_name)
    if not match:
        return net_name
    anchor = names.get(match.group(1) + "$CCU2_COMB0")
    return f"{anchor}{match.group(2) or ''}" if anchor else net_name


CONSTANTS = {"0", "1", "x", "z", "$PACKER_GND_NET", "$PACKER_VCC_NET"}


def constant_or(name):
    return "constant" if name in CONSTANTS else name


def shell_netlist(routed):
    """Shell cells with their type, parameters and the nets on their ports, by net name."""
    module = top_module(routed)
    names = routed_names(module)
    # A net that crosses into the role has role names too, which differ
    # between the variants, so the shell or top-level name is taken. Some shell
    # inputs are tied off by the role (constant bits of its register read
    # data) with values that depend on the variant, so every constant is
    # named alike.
    candidates = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                candidates.setdefault(bit, []).append(stable_net_name(name, names))
    net_names = {bit: min(options, key=lambda name: (name.startswith(ROLE_PREFIX), name.count("."), len(name), name))
                 for bit, options in candidates.items()}
    netlist = {}
    for name, cell in module["cells"].items():
        if not is_shell(names[name]):
            continue
        connections = {port: [constant_or(net_names.get(bit, str(bit))) for bit in bits]
                       for port, bits in sorted(cell["connections"].items())}
        parameters = {key: value for key, value in sorted(cell.get("parameters", {}).items())}
        # A flop takes its data on DI from the LUT it is packed with, or on M
        # otherwise (SD). Which LUT a flop is packed with is the packer's
        # choice and can differ between variants on one locked placement, so
        # both are compared as one data input.
        if cell["type"] == "TRELLIS_FF" and "SD" in parameters:
            data = connections.pop("DI" if parameters.pop("SD").strip() == "1" else "M", None)
            connections.pop("DI", None)
            connections.pop("M", None)
            connections["D"] = data
        netlist[names[name]] = {"type": cell["type"], "parameters": parameters, "connections": connections}
    return netlist


def digest(value):
    return hashlib.sha256(json.dumps(value, sort_keys=True).encode()).hexdigest()
