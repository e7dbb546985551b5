# Scan chain tracer

from liberty_cells import Function, assignments

SCAN_ENABLE_PIN = "SE"
SCAN_IN_PIN = "SI"


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, start, flops, parity, segments, cells, members):
        self.start = start
        self.flops = flops
        self.parity = parity
        self.segments = segments
        self.cells = cells
        self.members = members


class Design:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.drivers = {}
        self.roles = {}
        self.traces = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.cells:
            return self.cells[cell].direction(pin)
        if cell in self.macros:
            return self.macros[cell].get(pin, (None,))[0]
        return None

    def unknown_cells(self):
        used = {instance.cell for module in self.modules.values() for instance in module.instances}
        return sorted(cell for cell in used
                      if cell not in self.modules and cell not in self.cells and cell not in self.macros)

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def drive(bit, source):
            if bit in drivers:
                raise ChainError(f"{name}: net {bit} has more than one driver")
            drivers[bit] = source

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.cell, pin) == "output":
                    for position, bit in enumerate(bits):
                        if not bit.startswith("const:"):
                            drive(bit, ("cell", instance, pin, position))
        self.drivers[name] = drivers
        return drivers

    def role(self, cell_name, pin):
        """How a scan path crosses a cell output: ('flop'|'wire', input pin, parity) or ('const', value)."""
        key = (cell_name, pin)
        if key in self.roles:
            return self.roles[key]
        cell = self.cells[cell_name]
        text = cell.pins.get(pin, {}).get("function")
        if text is None:
            raise ChainError(f"{cell_name}/{pin} has no Liberty function and cannot carry a scan path")
        function = Function(text)
        states = [name for name in function.variables if name in cell.states]
        if not states:
            if not function.variables:
                role = ("const", function.evaluate({}))
            elif len(function.variables) == 1:
                source = function.variables[0]
                role = ("wire", source, function.evaluate({source: 0}))
                if function.evaluate({source: 1}) == role[2]:
                    raise ChainError(f"{cell_name}/{pin} does not depend on {source}")
            else:
                raise ChainError(f"{cell_name} is neither a buffer, an inverter nor a scan flop")
            self.roles[key] = role
            return role

        # Load SI with SE high, for every value of the other inputs, and compare the output
        if SCAN_IN_PIN not in cell.pins or SCAN_ENABLE_PIN not in cell.pins:
            raise ChainError(f"{cell_name} is a sequential cell without {SCAN_IN_PIN} and {SCAN_ENABLE_PIN}")
        next_states = {}
        for state in states:
            kind, attrs, inverted = cell.states[state]
            if kind != "ff" or "next_state" not in attrs:
                raise ChainError(f"{cell_name} holds {state} in a {kind}, not an edge-triggered flop")
            next_states[state] = (Function(attrs["next_state"]), inverted)
        others = sorted({name for next_state, _ in next_states.values() for name in next_state.variables}
                        - {SCAN_IN_PIN, SCAN_ENABLE_PIN})
        parities = set()
        for values in assignments(others):
            for scan_in in (0, 1):
                values.update({SCAN_IN_PIN: scan_in, SCAN_ENABLE_PIN: 1})
                loaded = {state: next_state.evaluate(values) ^ inverted
                          for state, (next_state, inverted) in next_states.items()}
                parities.add(function.evaluate({**values, **loaded}) ^ scan_in)
        if len(parities) != 1:
            raise ChainError(f"{cell_name}/{pin} does not follow {SCAN_IN_PIN} when {SCAN_ENABLE_PIN} is high")
        role = ("flop", SCAN_IN_PIN, parities.pop())
        self.roles[key] = role
        return role

    def scan_flops(self, name):
        """Scan flops placed in a module, including those of its submodules."""
        total = 0
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                total += self.scan_flops(instance.cell)
            elif instance.cell in self.cells:
                cell = self.cells[instance.cell]
                if cell.states and SCAN_IN_PIN in cell.pins and SCAN_ENABLE_PIN in cell.pins:
                    total += 1
        return total

    def trace(self, name, output_bit):
        """Follow a scan output of a module back to the input port that feeds it."""
        key = (name, output_bit)
        if key in self.traces:
            return self.traces[key]
        drivers = self.driver_map(name)
        net = output_bit
        flops = 0
        parity = 0
        segments = []
        cells = []
        members = []
        visited = set()
        while True:
            if net.startswith("const:"):
                raise ChainError(f"{name}: the chain to {output_bit} is tied to {net[6:]}")
            source = drivers.get(net)
            if source is None:
                raise ChainError(f"{name}: the chain to {output_bit} stops at undriven net {net}")
            if source[0] == "port":
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin, position = source
            if source[1:] in visited:
                raise ChainError(f"{name}: the chain to {output_bit} loops through {instance.name}")
            visited.add(source[1:])
            if instance.cell in self.modules:
                inner = self.trace(instance.cell, self.modules[instance.cell].bits(pin)[position])
                port = inner.start.partition("[")[0]
                bits = self.modules[instance.cell].bits(port)
                connection = instance.pins.get(port, [])
                if len(connection) != len(bits):
                    raise ChainError(f"{name}: {instance.name}/{port} is not fully connected")
                net = connection[bits.index(inner.start)]
                flops += inner.flops
                parity ^= inner.parity
                segments.append((instance.name, inner.flops))
                members.extend(f"{instance.name}/{member}" for member in inner.members)
                continue
            if instance.cell not in self.cells:
                raise ChainError(f"{name}: the chain to {output_bit} is driven by {instance.cell} {instance.name}")
            role = self.role(instance.cell, pin)
            if role[0] == "const":
                raise ChainError(f"{name}: the chain to {output_bit} is tied to {role[1]} by {instance.name}")
            connection = instance.pins.get(role[1], [])
            if len(connection) != 1:
                raise ChainError(f"{name}: {instance.name}/{role[1]} is unconnected")
            net = connection[0]
            parity ^= role[2]
            if role[0] == "flop":
                flops += 1
                cells.append(instance)
                members.append(instance.name)
        chain = Chain(net, flops, parity, segments, cells, members)
        self.traces[key] = chain
        return chain
