"""Port figures from the timer's full path reports, for the timing model check.

An input figure is the constraint that a model gives for the port: for setup (and recovery)
the data delay plus the setup time less the capture clock latency, for hold (and removal)
the capture latency plus the hold time less the data delay. An output figure is the delay
from the clock port's edge to the output port. The worst of all paths counts.
"""

import re

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v])?\s*(.*)$")
CHECKS = {
    "library setup time": "setup",
    "library recovery time": "setup",
    "library hold time": "hold",
    "library removal time": "hold",
}


def split_reports(path):
    """Header lines, and (port, direction, lines) of each path under '=== PORT from|to'."""
    header = []
    port = direction = None
    block = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            # The timer's notes can fall between the reports
            if re.match(r"^\[INFO [A-Z]+-\d+\]", line):
                continue
            title = re.match(r"^=== (\S+) (from|to|latencies)$", line) or re.match(r"^=== (latencies)$", line)
            if title or line.startswith("Startpoint:"):
                if block and port is not None:
                    yield port, direction, block
                block = []
                if title:
                    port = title.group(1)
                    direction = title.group(2) if title.lastindex == 2 else "latencies"
                    continue
            if port is None:
                header.append(line)
            elif direction == "latencies":
                yield port, direction, [line]
                continue
            block.append(line)
    if block and port is not None and direction != "latencies":
        yield port, direction, block


def rows(lines):
    for line in lines:
        match = LINE.match(line)
        if match:
            delay, time, edge, text = match.groups()
            yield float(delay) if delay else None, float(time), edge, text.strip()


def field(lines, name):
    for index, line in enumerate(lines):
        if line.startswith(name + ":"):
            text = line.split(":", 1)[1].strip()
            if index + 1 < len(lines) and lines[index + 1].startswith(" " * 10 + "("):
                text += " " + lines[index + 1].strip()
            return text
    raise ValueError(f"no {name} line in a path")


class Path:
    def __init__(self, port, lines, clock_ports):
        self.port = port
        self.lines = lines
        self.type = field(lines, "Path Type")
        table = list(rows(lines))
        arrival = [i for i, row in enumerate(table) if row[3] == "data arrival time"]
        if len(arrival) < 1:
            raise ValueError(f"{port}: a path without data arrival time")
        self.launch = table[: arrival[0] + 1]
        self.required = table[arrival[0] + 1 :]
        self.clock_ports = clock_ports

    def clock(self, part):
        """Clock name, edge time, clock port and its edge ('^' or 'v') in a clock section."""
        name = edge_time = None
        for _, time, edge, text in part:
            match = re.match(r"^clock (\S+?)'? \((rise|fall) edge\)$", text)
            if match and name is None:
                name, edge_time = match.group(1), time
            port = re.match(r"^(\S+) \(in\)$", text)
            if name and port and port.group(1) in self.clock_ports:
                return name, edge_time, port.group(1), edge
        return name, edge_time, None, None

    def port_row(self, part, kind):
        for _, time, edge, text in part:
            if text == f"{self.port} ({kind})":
                return time, edge
        raise ValueError(f"{self.port}: no line for the port in its path")


def input_figures(port, lines, clock_ports, latencies, clock_masters):
    # A path under an exception that ends on a pin whose arc case analysis has cut (a reset
    # bypass mux) has no check, and no model arc either.
    if field(lines, "Endpoint").endswith("(internal path endpoint)"):
        return []
    path = Path(port, lines, clock_ports)
    port_time, data_edge = path.port_row(path.launch, "in")
    data_delay = path.launch[-1][1] - port_time
    checks = [(delay, CHECKS[text]) for delay, _, _, text in path.required if text in CHECKS]
    if len(checks) != 1:
        raise ValueError(f"{port}: no library check time in a path")
    check, kind = checks[0]
    expected = "setup" if path.type == "max" else "hold"
    if kind != expected:
        raise ValueError(f"{port}: a {kind} check in a {path.type} path")
    name, edge_time, clock_port, clock_edge = path.clock(path.required)
    if clock_port is not None:
        clock_pins = [time for _, time, _, text in path.required if re.match(r"^\S+/\S+ \(\S+\)$", text)]
        latency = clock_pins[-1] - edge_time
    else:
        # A path under set_max_delay -ignore_clock_latency shows no capture clock. Its register's
        # clock pin latency comes from the report's list, which holds registers on the rising
        # edge of a clock that starts at 0.
        endpoint = path.launch[-2][3].split()[0]
        clocked = re.search(r"(rising|falling)[ -]edge(?:-triggered flip-flop clocked by| clock) (\S+?)\)$",
                            field(lines, "Endpoint"))
        if endpoint not in latencies or not clocked or clocked.group(1) != "rising" or clocked.group(2).endswith("'"):
            raise ValueError(f"{port}: no clock latency for {endpoint}")
        clock_port = clock_masters.get(clocked.group(2))
        if clock_port is None:
            raise ValueError(f"{port}: clock {clocked.group(2)} has no known source port")
        early, late = latencies[endpoint]
        latency = early if path.type == "max" else late
        clock_edge = "^"
    if path.type == "max":
        figure = data_delay - check - latency
    else:
        figure = latency + check - data_delay
    key = (port, clock_port, kind, "rising" if clock_edge == "^" else "falling", "rise" if data_edge == "^" else "fall")
    return [(key, figure, path.launch[-2][3].split()[0])]


def output_figures(port, lines, clock_ports, forwarded):
    path = Path(port, lines, clock_ports)
    name, edge_time, clock_port, clock_edge = path.clock(path.launch)
    if clock_port is None:
        raise ValueError(f"{port}: no launching clock port in a path")
    end_time, data_edge = path.port_row(path.launch, "out")
    side = "late" if path.type == "max" else "early"
    figures = [((port, clock_port, side, "rising" if clock_edge == "^" else "falling",
                 "rise" if data_edge == "^" else "fall"), end_time - edge_time, path.lines[0].split()[1])]
    # A forwarded clock leaves on its own port and is the capture clock of the outputs beside it,
    # early in a setup path and late in a hold path. Its delay from the master clock's edge is
    # the network delay of its own edge.
    capture = [re.match(r"^clock (\S+) \((rise|fall) edge\)$", row[3]) for row in path.required]
    capture = [match for match in capture if match]
    if capture and capture[0].group(1) in forwarded:
        clock_name, edge = capture[0].groups()
        clock_port_name, master_port, master_edges = forwarded[clock_name]
        delays = [row[0] for row in path.required if row[3] == "clock network delay (propagated)"]
        if len(delays) != 1:
            raise ValueError(f"{port}: no network delay of the forwarded clock {clock_name}")
        figures.append(((clock_port_name, master_port, "early" if path.type == "max" else "late",
                         master_edges[0 if edge == "rise" else 1], edge), delays[0], f"clock of {port}"))
    return figures


def clock_sources(lines, clock_ports, masters):
    """Learn the source port of each clock, generated ones included, from its clock sections."""
    path = Path("", lines, clock_ports)
    for part in (path.launch, path.required):
        name, _, clock_port, _ = path.clock(part)
        if name and clock_port:
            masters.setdefault(name, clock_port)


def figures(path, forwarded):
    """Worst full-timing figure for each (port, clock port, kind, clock edge, data edge)."""
    clock_ports = None
    latencies = {}
    blocks = []
    for port, direction, lines in split_reports(path):
        if direction == "latencies":
            fields = lines[0].split()
            if len(fields) != 6 or fields[0] != "latency":
                raise ValueError(f"unparsed latency line: {lines[0]}")
            latencies[fields[1]] = (float(fields[2]), float(fields[3]))
            continue
        blocks.append((port, direction, lines))
    with open(path) as handle:
        first, second = handle.readline(), handle.readline()
    if not first.startswith("clock ports:") or not second.startswith("clock roots:"):
        raise ValueError(f"{path}: no clock ports and roots lines")
    clock_ports = set(first.split(":", 1)[1].split())
    masters = dict(root.split("=") for root in second.split(":", 1)[1].split())
    for port, direction, lines in blocks:
        if any(line.startswith("Startpoint:") for line in lines):
            clock_sources(lines, clock_ports, masters)
    worst = {}
    for port, direction, lines in blocks:
        if not any(line.startswith("Startpoint:") for line in lines):
            if not any(line.strip() == "No paths found." for line in lines):
                raise ValueError(f"{port}: unparsed report lines: {lines[:3]}")
            continue
        if direction == "from":
            found = input_figures(port, lines, clock_ports, latencies, masters)
        else:
            found = output_figures(port, lines, clock_ports, forwarded)
        for key, figure, where in found:
            larger = key[2] in ("setup", "hold", "late")
            if key not in worst or (figure > worst[key][0]) == larger and figure != worst[key][0]:
                worst[key] = (figure, where)
    return worst
