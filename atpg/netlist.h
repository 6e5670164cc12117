#pragma once
#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

[[noreturn]] void fail(const std::string &message);

// LIBERTY
enum class Kind { physical, logic, flop, latch, clock_gate, memory };

struct Function {
  std::vector<int> inputs;  // library pin indices
  uint64_t table = 0;       // bit i = value for input assignment i (inputs[0] is bit 0)
};

struct LibCell {
  std::string name;
  Kind kind = Kind::logic;
  std::vector<std::string> pins;
  std::vector<bool> output;
  std::vector<Function> functions;  // per pin, logic outputs only
  std::vector<bool> has_function;
  // flop and latch
  int q_inverted = -1;
  std::string unsupported;
  int clock = -1, clear = -1, q = -1, data = -1, scan_in = -1, scan_enable = -1;
  bool clear_low = true;
  Function next_state;  // over data pins
  // clock gate
  int gate_enable = -1, gate_test = -1, gate_clock = -1, gate_out = -1;
  int pin(const std::string &name) const;
};

struct Library {
  std::vector<LibCell> cells;
  std::unordered_map<std::string, int> index;
  void read(const std::string &path);
};

// FLAT NETLIST
struct Cell {
  std::string path;
  int lib = -1;
  int partition = -1;  // -1 top, else stripe index
  std::vector<int> nets;  // per library pin, -1 unconnected
  std::string unit;
};

struct Net {
  std::string name;
  int driver_cell = -1, driver_pin = -1, driver_port = -1;
  std::vector<std::pair<int, int>> sinks;  // cell, pin
  std::vector<int> output_ports;
};

struct Port {
  std::string name;
  bool output = false;
  int net = -1;
};

struct Design {
  Library library;
  std::vector<Cell> cells;
  std::vector<Net> nets;
  std::vector<Port> ports;
  std::unordered_map<std::string, int> port_index;
  int physical = 0;
  std::map<std::string, int> physical_by_type;
  std::string top_name, partition_name;
  void read(const std::string &top_netlist, const std::string &top_def, const std::string &partition_netlist,
            const std::string &partition_def);
};

}  // namespace atpg
