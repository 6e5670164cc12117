#pragma once
#include <atomic>
#include <functional>
#include <set>

#include "netlist.h"

namespace atpg {

struct Value {
  uint64_t one = 0, zero = 0;  // both clear is X
};

struct Table {
  int inputs = 0;
  uint64_t truth = 0;
  std::vector<std::pair<uint8_t, uint8_t>> ones, zeros;  // primes of f and of !f: care mask, literal values
};

struct Gate {
  int output = -1;
  int table = -1;
  std::vector<int> inputs;  // nodes
  std::vector<int> sites;   // fault site per input, -1 for none
};

enum class Source : uint8_t { none, input, state, unknown, zero, one, memory };

enum Class : uint8_t { detected, redundant, redundant_constraint, tied, unused, memory_blocked, undetected, undecided };
extern const char *class_names[];

struct ChainCell {
  int cell;
  int in_parity, out_parity;
};

struct Chain {
  int in_port, out_port;
  std::vector<ChainCell> cells;
  int end_parity = 0;
};

struct Pattern {
  std::vector<uint8_t> inputs;  // frame inputs: port inputs then states, 0/1
  bool random = false;
};

class Engine {
 public:
  Design design;
  int threads = 8;
  int cone_limit = 60000;  // nodes in a SAT problem
  uint64_t seed = 1;
  std::string clock_port = "clk", scan_enable_port = "scan_en", scan_in_port = "scan_in", scan_out_port = "scan_out";
  std::vector<std::pair<std::string, int>> constraints;

  void build();
  void run_random(int max_words, double stop_fraction);
  void write(const std::string &folder, const std::vector<std::string> &header, double runtime);

  // FRAME
  std::vector<Gate> gates;
  std::vector<Table> tables;
  std::vector<int> driver;                  // gate per node, -1 for sources
  std::vector<Source> source;
  std::vector<int> source_index;            // input or state index
  std::vector<std::vector<int>> readers;    // gates per node
  std::vector<int> order;                   // gates in topological order
  std::vector<int> level;                   // per gate
  int node_count = 0, max_level = 0;
  std::vector<int> input_ports;             // frame input index -> port
  std::vector<int> state_cell;              // state index -> cell (every flop)
  std::vector<int> state_node, next_node;   // per state index
  std::vector<int> cell_state;              // cell -> state index or -1
  std::vector<int> output_node;             // per output port (in output order)
  std::vector<int> output_ports;            // output order -> port
  std::vector<int> memory_input_node;       // observation nodes on SRAM inputs
  std::vector<int> enable_node;             // clock gate cell -> enable node
  std::vector<int> chain_position;          // state index -> chain*65536+pos or -1
  std::vector<uint8_t> observed;            // per node: 1 capture observation, 2 memory observation
  int constant_zero = -1, constant_one = -1, floating = -1;
  std::vector<int> fixed_input;             // per frame input: -1 free, 0/1 held in capture
  int scan_enable_input = -1;
  std::vector<int> state_constant;          // non-chain flops: -1 X, else value

  // SITES AND FAULTS
  struct Site {
    int cell = -1, pin = -1, port = -1;
    int stem = -1;                             // node forced by the fault
    std::vector<std::pair<int, int>> branches; // gate, slot
  };
  std::vector<Site> sites;
  std::vector<int> cell_first_site;
  std::vector<int> fault_group;          // uncollapsed fault -> representative
  std::vector<int> representatives;      // collapsed faults (uncollapsed id of each)
  std::vector<int> group_size;           // per uncollapsed representative
  std::vector<Class> fault_class;        // per collapsed fault
  std::vector<int> first_pattern;        // per collapsed fault, -2 chain
  std::vector<uint8_t> shift_path;       // per collapsed fault
  std::vector<uint8_t> sat_state;        // per collapsed fault: 0 none, 1 unsat, 2 limit
  std::string site_name(int site) const;
  std::string fault_unit(int fault) const;

  // CHAINS
  std::vector<Chain> chains;
  std::vector<int> clock_gates_of;  // per state: last clock gate cell on its clock path or -1
  std::vector<uint8_t> clock_site;  // per site: on a clock path
  std::vector<uint8_t> data_site;   // per site: on a shift data path
  std::vector<int> data_position;   // per data path site: chain*65536 + position of the element it feeds
  std::vector<Value> shift_constant, test_constant;

  // PATTERNS
  std::vector<Pattern> patterns;
  int random_patterns = 0, slot_count = 0;
  Pattern random_pattern(uint64_t &state) const;
  std::vector<int> input_width;

  // SIMULATION
  Value evaluate(const Gate &gate, const Value *inputs) const;
  void simulate(std::vector<Value> &values) const;
  void load_word(const std::vector<const Pattern *> &word, std::vector<Value> &values) const;
  // detection masks for faults (collapsed ids) against a simulated good frame
  void fault_simulate(const std::vector<Value> &good, const std::vector<int> &faults, std::vector<uint64_t> &masks,
                      bool memory_mode) const;
  int fault_simulate_patterns(int first, int count, bool record);

  // SAT ENCODING
  int cnf(int fault, int mode, std::vector<int> &out) const;
  std::vector<std::pair<int, int>> justify(int fault, const std::vector<std::pair<int, int>> &cube) const;
  int add_cubes(const std::vector<std::vector<std::pair<int, int>>> &cubes, const std::vector<int> &targets);
  void compact();
  void chain_test();
  std::vector<int> unresolved(int mode) const;

 private:
  int add_node(Source kind, int index = -1);
  int add_table(int inputs, uint64_t truth);
  int add_gate(int output, int table, std::vector<int> inputs, std::vector<int> sites);
  void build_frame();
  void build_sites();
  void levelize();
  void constants();
  void trace_clocks();
  void trace_chains();
  void fixpoint();
  void collapse();
  void structural_classes();
  void classify_shift_path();
  bool passes(int cell, int pin, const std::vector<Value> &constant, int &parity) const;
  std::vector<std::string> clock_problems_;
  std::vector<int> gated_clock_gates_;
  int chain_detected_single_state_ = 0;
  int random_patterns_kept_ = 0;
  std::vector<int> chain_slot_, slot_of_state_, collapsed_of_;
  std::vector<uint8_t> shift_site_fault_;
  std::vector<uint8_t> control_gate_;
  std::map<std::pair<int, uint64_t>, int> table_cache_;
  std::vector<uint8_t> usable_;
};

}  // namespace atpg
