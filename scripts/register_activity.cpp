// Register activity harness of the slice testbench
#include "Vbench.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

const int MAX_CLOCKS = 8;

struct Signal {
    std::string name;
    const uint8_t* data = nullptr;
    size_t bytes = 0;
};

struct Clock : Signal {
    bool level = false;
    bool rose = false;
    uint64_t edges = 0;
    uint64_t window_edges = 0;
};

struct Register : Signal {
    std::vector<uint8_t> last;
    uint64_t changes = 0;
    uint64_t off_edge = 0;
    uint64_t at_edge[MAX_CLOCKS] = {};
    uint64_t window_changes[MAX_CLOCKS] = {};
    uint64_t window_bits[MAX_CLOCKS] = {};
    uint64_t window_off_edge = 0;
};

// An enable is high when any of its terms is; a term is a signal, nonzero or (with !) zero
struct Enable {
    std::string name;
    std::vector<std::pair<Signal, bool>> terms;
    bool before = false;
    uint64_t window_high[MAX_CLOCKS] = {};
};

// A clock gate: its latch holds the enable of the low phase, so each rising edge of its
// clock passes when the enable was high in the step before
struct Gate {
    std::string name;
    Signal clock, enable, test_enable, gated;
    bool level = false;
    bool gated_level = false;
    bool enable_before = false;
    uint64_t edges = 0;
    uint64_t window_edges = 0;
    uint64_t open = 0;
    uint64_t window_open = 0;
    uint64_t passed = 0;
    uint64_t window_passed = 0;
    uint64_t test_steps = 0;
    uint64_t apart[MAX_CLOCKS] = {};
};

std::string plusarg(const char* name) {
    const std::string match = Verilated::commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name;
    return match.size() > prefix.size() ? match.substr(prefix.size()) : "";
}

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "REGISTER ACTIVITY FAIL: %s\n", message.c_str());
    std::exit(1);
}

bool nonzero(const Signal& signal) {
    for (size_t index = 0; index < signal.bytes; ++index) {
        if (signal.data[index]) return true;
    }
    return false;
}

// Find a variable of the simulation by its scope and name
Signal find(VerilatedContext& context, const std::string& name, const std::string& scope, const std::string& var) {
    const VerilatedScopeNameMap* scopes = context.scopeNameMap();
    const auto found = scopes->find(scope.c_str());
    if (found == scopes->end()) fail("no scope " + scope + " for " + name);
    const VerilatedVar* variable = found->second->varFind(var.c_str());
    if (!variable) fail("no variable " + var + " in " + scope + " for " + name);
    Signal signal;
    signal.name = name;
    signal.data = static_cast<const uint8_t*>(variable->datap());
    signal.bytes = variable->totalSize();
    return signal;
}

void list_scopes(VerilatedContext& context, const std::string& path) {
    std::ofstream out(path);
    for (const auto& scope : *context.scopeNameMap()) {
        out << "scope " << scope.first << "\n";
        if (!scope.second->varsp()) continue;
        for (const auto& var : *scope.second->varsp()) {
            out << "  " << var.first << " " << var.second.totalSize() << "\n";
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    const std::string list_path = plusarg("activity_list=");
    const std::string out_path = plusarg("activity_out=");
    if (list_path.empty() || out_path.empty()) fail("+activity_list= and +activity_out= are needed");
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg("activity_from_ns=").c_str()) * per_ns);
    const uint64_t to = std::llround(std::atof(plusarg("activity_to_ns=").c_str()) * per_ns);
    if (to <= from) fail("the window is empty");
    if (!plusarg("activity_scopes=").empty()) list_scopes(*context, plusarg("activity_scopes="));

    // Read the signals to watch
    std::vector<Clock> clocks;
    std::vector<Register> registers;
    std::vector<Enable> enables;
    std::vector<Gate> gates;
    std::ifstream list(list_path);
    if (!list) fail("cannot read " + list_path);
    std::string line;
    while (std::getline(list, line)) {
        std::istringstream words(line);
        std::string kind, name, scope, var;
        if (!(words >> kind >> name >> scope)) continue;
        if (kind == "clock" && words >> var) {
            Clock clock;
            static_cast<Signal&>(clock) = find(*context, name, scope, var);
            clocks.push_back(clock);
        } else if (kind == "register" && words >> var) {
            Register entry;
            static_cast<Signal&>(entry) = find(*context, name, scope, var);
            registers.push_back(entry);
        } else if (kind == "enable") {
            Enable enable;
            enable.name = name;
            while (words >> var) {
                const bool inverted = var[0] == '!';
                if (inverted) var = var.substr(1);
                enable.terms.emplace_back(find(*context, name, scope, var), inverted);
            }
            if (enable.terms.empty()) fail("enable " + name + " has no signal");
            enables.push_back(enable);
        } else if (kind == "gate") {
            Gate gate;
            gate.name = name;
            gate.clock = find(*context, name, scope, "clk");
            gate.enable = find(*context, name, scope, "enable");
            gate.test_enable = find(*context, name, scope, "test_enable");
            gate.gated = find(*context, name, scope, "gated_clk");
            gates.push_back(gate);
        } else {
            fail("unread line in " + list_path + ": " + line);
        }
    }
    if (clocks.empty() || clocks.size() > MAX_CLOCKS) fail("1 to 8 clocks are needed");
    std::fprintf(stderr, "watching %zu clocks, %zu registers, %zu enables, %zu gates\n", clocks.size(),
                 registers.size(), enables.size(), gates.size());

    // Simulate, comparing every register after each time step
    bool started = false;
    while (!context->gotFinish()) {
        for (Enable& enable : enables) {
            enable.before = false;
            for (const auto& term : enable.terms) enable.before |= nonzero(term.first) != term.second;
        }
        for (Gate& gate : gates) gate.enable_before = nonzero(gate.enable);
        top->eval();
        const uint64_t now = context->time();
        const bool inside = now > from && now <= to;
        bool any_rose = false;
        for (Clock& clock : clocks) {
            const bool level = nonzero(clock);
            clock.rose = started && level && !clock.level;
            clock.level = level;
            any_rose |= clock.rose;
            clock.edges += clock.rose;
            clock.window_edges += clock.rose && inside;
        }
        for (Register& entry : registers) {
            if (!started) {
                entry.last.assign(entry.data, entry.data + entry.bytes);
                continue;
            }
            if (std::memcmp(entry.last.data(), entry.data, entry.bytes) == 0) continue;
            uint64_t bits = 0;
            for (size_t index = 0; index < entry.bytes; ++index) {
                bits += __builtin_popcount(entry.last[index] ^ entry.data[index]);
            }
            entry.changes++;
            entry.off_edge += !any_rose;
            entry.window_off_edge += !any_rose && inside;
            for (size_t index = 0; index < clocks.size(); ++index) {
                if (!clocks[index].rose) continue;
                entry.at_edge[index]++;
                entry.window_changes[index] += inside;
                entry.window_bits[index] += inside ? bits : 0;
            }
            std::memcpy(entry.last.data(), entry.data, entry.bytes);
        }
        for (Enable& enable : enables) {
            for (size_t index = 0; index < clocks.size(); ++index) {
                enable.window_high[index] += clocks[index].rose && inside && enable.before;
            }
        }
        for (Gate& gate : gates) {
            const bool level = nonzero(gate.clock);
            const bool rose = started && level && !gate.level;
            const bool gated_level = nonzero(gate.gated);
            const bool passed = started && gated_level && !gate.gated_level;
            gate.level = level;
            gate.gated_level = gated_level;
            gate.edges += rose;
            gate.window_edges += rose && inside;
            gate.open += rose && gate.enable_before;
            gate.window_open += rose && inside && gate.enable_before;
            gate.passed += passed;
            gate.window_passed += passed && inside;
            gate.test_steps += nonzero(gate.test_enable);
            for (size_t index = 0; index < clocks.size(); ++index) gate.apart[index] += level != clocks[index].level;
        }
        started = true;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Write the counts
    std::ofstream out(out_path);
    out << "window " << from / per_ns << " " << to / per_ns << " finish " << context->time() / per_ns << "\n";
    for (const Clock& clock : clocks) {
        out << "clock " << clock.name << " " << clock.edges << " " << clock.window_edges << "\n";
    }
    for (const Register& entry : registers) {
        out << "register " << entry.name << " " << entry.bytes << " " << entry.changes << " " << entry.off_edge << " "
            << entry.window_off_edge;
        for (size_t index = 0; index < clocks.size(); ++index) {
            out << " " << entry.at_edge[index] << " " << entry.window_changes[index] << " " << entry.window_bits[index];
        }
        out << "\n";
    }
    for (const Enable& enable : enables) {
        out << "enable " << enable.name;
        for (size_t index = 0; index < clocks.size(); ++index) out << " " << enable.window_high[index];
        out << "\n";
    }
    for (const Gate& gate : gates) {
        out << "gate " << gate.name << " " << gate.edges << " " << gate.window_edges << " " << gate.open << " "
            << gate.window_open << " " << gate.passed << " " << gate.window_passed << " " << gate.test_steps;
        for (size_t index = 0; index < clocks.size(); ++index) out << " " << gate.apart[index];
        out << "\n";
    }
    out << "done\n";
    return out ? 0 : 1;
}
