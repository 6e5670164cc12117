#include "netlist.h"

#include <algorithm>
#include <cstring>
#include <cstdio>
#include <fstream>
#include <functional>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>

namespace atpg {

void fail(const std::string &message) { throw std::runtime_error(message); }

static std::string slurp(const std::string &path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) fail("cannot read " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  return buffer.str();
}

int LibCell::pin(const std::string &name) const {
  for (size_t i = 0; i < pins.size(); i++)
    if (pins[i] == name) return int(i);
  return -1;
}

// LIBERTY GROUPS
struct Group {
  std::string type;
  std::vector<std::string> arguments;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<std::unique_ptr<Group>> groups;
  std::string attribute(const std::string &name) const {
    for (auto &attribute : attributes)
      if (attribute.first == name) return attribute.second;
    return "";
  }
};

class LibertyReader {
 public:
  explicit LibertyReader(const std::string &text) : text_(text) {}
  std::unique_ptr<Group> read() {
    auto root = std::make_unique<Group>();
    body(*root, true);
    return root;
  }

 private:
  const std::string &text_;
  size_t at_ = 0;

  void skip() {
    while (at_ < text_.size()) {
      char c = text_[at_];
      if (c == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
        at_ += 2;
      } else if (isspace((unsigned char)c)) {
        at_++;
      } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
        size_t end = text_.find("*/", at_ + 2);
        at_ = end == std::string::npos ? text_.size() : end + 2;
      } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '/') {
        while (at_ < text_.size() && text_[at_] != '\n') at_++;
      } else {
        break;
      }
    }
  }

  std::string token() {
    skip();
    if (at_ >= text_.size()) return "";
    char c = text_[at_];
    if (c == '"') {
      size_t end = text_.find('"', at_ + 1);
      std::string value = text_.substr(at_ + 1, end - at_ - 1);
      at_ = end + 1;
      return "\"" + value;
    }
    if (strchr("(){}:;,", c)) {
      at_++;
      return std::string(1, c);
    }
    size_t start = at_;
    while (at_ < text_.size() && !isspace((unsigned char)text_[at_]) && !strchr("(){}:;,\"", text_[at_])) at_++;
    return text_.substr(start, at_ - start);
  }

  static std::string strip(const std::string &value) { return value.size() && value[0] == '"' ? value.substr(1) : value; }

  void body(Group &group, bool top) {
    while (true) {
      std::string name = token();
      if (name.empty()) {
        if (!top) fail("Liberty: unexpected end of file");
        return;
      }
      if (name == "}") return;
      if (name == ";") continue;
      std::string next = token();
      if (next == ":") {
        // a simple attribute ends at its semicolon or, where that is missing, at the end of the line
        std::string value;
        bool quoted = false;
        while (at_ < text_.size()) {
          char c = text_[at_];
          if (c == '"') {
            quoted = !quoted;
          } else if (!quoted && c == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
            at_ += 2;
            continue;
          } else if (!quoted && (c == ';' || c == '\n' || c == '}')) {
            if (c != '}') at_++;
            break;
          } else {
            value += c;
          }
          at_++;
        }
        size_t first = value.find_first_not_of(" \t\r"), last = value.find_last_not_of(" \t\r");
        value = first == std::string::npos ? "" : value.substr(first, last - first + 1);
        group.attributes.emplace_back(name, value);
      } else if (next == "(") {
        std::vector<std::string> arguments;
        std::string current;
        while (true) {
          std::string part = token();
          if (part.empty()) fail("Liberty: unexpected end in arguments");
          if (part == ")") break;
          if (part == ",") {
            arguments.push_back(current);
            current.clear();
          } else {
            current += strip(part);
          }
        }
        if (!current.empty()) arguments.push_back(current);
        skip();
        if (at_ < text_.size() && text_[at_] == '{') {
          at_++;
          auto child = std::make_unique<Group>();
          child->type = name;
          child->arguments = arguments;
          body(*child, false);
          group.groups.push_back(std::move(child));
        } else {
          std::string joined;
          for (auto &argument : arguments) joined += (joined.empty() ? "" : ",") + argument;
          group.attributes.emplace_back(name, joined);
        }
      } else {
        fail("Liberty: cannot parse near '" + name + " " + next + "'");
      }
    }
  }
};

// FUNCTION EXPRESSIONS
class Expression {
 public:
  Expression(const std::string &text, const std::vector<std::string> &names) : text_(text), names_(names) {}
  bool evaluate(const std::vector<bool> &values) {
    values_ = &values;
    at_ = 0;
    bool result = disjunction();
    skip();
    if (at_ != text_.size()) fail("Liberty function: cannot parse '" + text_ + "'");
    return result;
  }
  // names used in the expression, in order of appearance
  static std::vector<std::string> identifiers(const std::string &text) {
    std::vector<std::string> result;
    for (size_t i = 0; i < text.size();) {
      if (isalpha((unsigned char)text[i]) || text[i] == '_') {
        size_t start = i;
        while (i < text.size() && (isalnum((unsigned char)text[i]) || text[i] == '_' || text[i] == '[' || text[i] == ']')) i++;
        std::string name = text.substr(start, i - start);
        if (std::find(result.begin(), result.end(), name) == result.end()) result.push_back(name);
      } else {
        i++;
      }
    }
    return result;
  }

 private:
  const std::string &text_;
  const std::vector<std::string> &names_;
  const std::vector<bool> *values_ = nullptr;
  size_t at_ = 0;
  void skip() {
    while (at_ < text_.size() && text_[at_] == ' ') at_++;
  }
  bool disjunction() {
    bool value = exclusive();
    while (true) {
      skip();
      if (at_ < text_.size() && (text_[at_] == '+' || text_[at_] == '|')) {
        at_++;
        value = exclusive() | value;
      } else {
        return value;
      }
    }
  }
  bool exclusive() {
    bool value = conjunction();
    while (true) {
      skip();
      if (at_ < text_.size() && text_[at_] == '^') {
        at_++;
        value = conjunction() ^ value;
      } else {
        return value;
      }
    }
  }
  bool conjunction() {
    bool value = unary();
    while (true) {
      skip();
      if (at_ < text_.size() && (text_[at_] == '*' || text_[at_] == '&')) {
        at_++;
        value = unary() & value;
      } else if (at_ < text_.size() && (text_[at_] == '!' || text_[at_] == '(' || isalnum((unsigned char)text_[at_]) || text_[at_] == '_')) {
        value = unary() & value;
      } else {
        return value;
      }
    }
  }
  bool unary() {
    skip();
    if (at_ >= text_.size()) fail("Liberty function: unexpected end in '" + text_ + "'");
    bool value;
    if (text_[at_] == '!') {
      at_++;
      value = !unary();
    } else if (text_[at_] == '(') {
      at_++;
      value = disjunction();
      skip();
      if (at_ >= text_.size() || text_[at_] != ')') fail("Liberty function: missing ')' in '" + text_ + "'");
      at_++;
    } else {
      size_t start = at_;
      while (at_ < text_.size() && (isalnum((unsigned char)text_[at_]) || text_[at_] == '_' || text_[at_] == '[' || text_[at_] == ']')) at_++;
      std::string name = text_.substr(start, at_ - start);
      if (name == "0" || name == "1") {
        value = name == "1";
      } else {
        auto found = std::find(names_.begin(), names_.end(), name);
        if (found == names_.end()) fail("Liberty function: unknown name " + name + " in '" + text_ + "'");
        value = (*values_)[found - names_.begin()];
      }
    }
    skip();
    while (at_ < text_.size() && text_[at_] == '\'') {
      value = !value;
      at_++;
      skip();
    }
    return value;
  }
};

static Function compile(const std::string &text, const LibCell &cell, const std::vector<std::string> &allowed) {
  Function function;
  std::vector<std::string> names;
  for (auto &name : Expression::identifiers(text)) {
    if (std::find(allowed.begin(), allowed.end(), name) == allowed.end())
      fail("Liberty: cell " + cell.name + " function '" + text + "' uses " + name);
    names.push_back(name);
    function.inputs.push_back(cell.pin(name));
  }
  if (names.size() > 6) fail("Liberty: cell " + cell.name + " has a function of more than 6 inputs");
  Expression expression(text, names);
  std::vector<bool> values(names.size());
  for (uint32_t assignment = 0; assignment < (1u << names.size()); assignment++) {
    for (size_t i = 0; i < names.size(); i++) values[i] = (assignment >> i) & 1;
    if (expression.evaluate(values)) function.table |= uint64_t(1) << assignment;
  }
  return function;
}

void Library::read(const std::string &path) {
  std::string text = slurp(path);
  auto root = LibertyReader(text).read();
  for (auto &library : root->groups) {
    if (library->type != "library") continue;
    std::map<std::string, std::pair<int, int>> bus_types;
    for (auto &group : library->groups)
      if (group->type == "type" && !group->arguments.empty())
        bus_types[group->arguments[0]] = {std::stoi(group->attribute("bit_from")), std::stoi(group->attribute("bit_to"))};
    for (auto &group : library->groups) {
      if (group->type != "cell" || group->arguments.empty()) continue;
      LibCell cell;
      cell.name = group->arguments[0];
      std::vector<std::string> functions;
      std::vector<std::string> signal_types;
      const Group *ff = nullptr, *latch = nullptr, *memory = nullptr;
      bool gating = !group->attribute("clock_gating_integrated_cell").empty();
      for (auto &child : group->groups) {
        if (child->type == "pin" && !child->arguments.empty()) {
          std::string direction = child->attribute("direction");
          if (direction != "input" && direction != "output") continue;
          cell.pins.push_back(child->arguments[0]);
          cell.output.push_back(direction == "output");
          functions.push_back(child->attribute("function"));
          if (child->attribute("clock_gate_enable_pin") == "true") cell.gate_enable = int(cell.pins.size()) - 1;
          if (child->attribute("clock_gate_test_pin") == "true") cell.gate_test = int(cell.pins.size()) - 1;
          if (child->attribute("clock_gate_clock_pin") == "true") cell.gate_clock = int(cell.pins.size()) - 1;
          if (child->attribute("clock_gate_out_pin") == "true") cell.gate_out = int(cell.pins.size()) - 1;
        } else if (child->type == "bus" && !child->arguments.empty()) {
          std::string direction = child->attribute("direction");
          auto type = bus_types.find(child->attribute("bus_type"));
          if (type == bus_types.end()) fail("Liberty: cell " + cell.name + " bus " + child->arguments[0] + " has no type");
          int from = type->second.first, to = type->second.second, step = from > to ? -1 : 1;
          for (int bit = from;; bit += step) {
            cell.pins.push_back(child->arguments[0] + "[" + std::to_string(bit) + "]");
            cell.output.push_back(direction == "output");
            functions.push_back("");
            if (bit == to) break;
          }
        } else if (child->type == "ff") {
          ff = child.get();
        } else if (child->type == "latch") {
          latch = child.get();
        } else if (child->type == "memory") {
          memory = child.get();
        } else if (child->type == "test_cell") {
          for (auto &pin : child->groups)
            if (pin->type == "pin" && !pin->arguments.empty() && !pin->attribute("signal_type").empty())
              signal_types.push_back(pin->arguments[0] + " " + pin->attribute("signal_type"));
        }
      }
      cell.functions.resize(cell.pins.size());
      cell.has_function.assign(cell.pins.size(), false);
      bool any_output = std::count(cell.output.begin(), cell.output.end(), true) > 0;
      std::vector<std::string> inputs;
      for (size_t i = 0; i < cell.pins.size(); i++)
        if (!cell.output[i]) inputs.push_back(cell.pins[i]);
      if (!any_output) {
        cell.kind = Kind::physical;
      } else if (memory) {
        cell.kind = Kind::memory;
      } else if (gating) {
        cell.kind = Kind::clock_gate;
        if (cell.gate_enable < 0 || cell.gate_clock < 0 || cell.gate_out < 0)
          fail("Liberty: clock gate " + cell.name + " lacks enable, clock or output pin");
      } else if (ff || latch) {
        const Group *state = ff ? ff : latch;
        cell.kind = ff ? Kind::flop : Kind::latch;
        std::string internal = state->arguments.empty() ? "" : state->arguments[0];
        std::string inverted = state->arguments.size() > 1 ? state->arguments[1] : "";
        for (size_t i = 0; i < cell.pins.size(); i++)
          if (cell.output[i]) {
            if (functions[i] == internal) cell.q = int(i);
            else if (functions[i] == inverted) cell.q_inverted = int(i);
            else cell.unsupported = "output " + cell.pins[i] + " is neither state nor its inverse";
          }
        if (!state->attribute("preset").empty()) cell.unsupported = "preset";
        if (cell.q < 0) cell.unsupported = "no plain state output";
        std::string clear = state->attribute("clear");
        if (!clear.empty()) {
          auto names = Expression::identifiers(clear);
          if (names.size() != 1) fail("Liberty: cell " + cell.name + " clear '" + clear + "' not a single pin");
          cell.clear = cell.pin(names[0]);
          cell.clear_low = clear.find('!') != std::string::npos;
        }
        std::string clock = ff ? state->attribute("clocked_on") : state->attribute("enable");
        auto clock_names = Expression::identifiers(clock);
        if (clock_names.size() != 1) fail("Liberty: cell " + cell.name + " clock '" + clock + "' not a single pin");
        cell.clock = cell.pin(clock_names[0]);
        std::string next = ff ? state->attribute("next_state") : state->attribute("data_in");
        cell.next_state = compile(next, cell, inputs);
        for (auto &entry : signal_types) {
          std::string pin = entry.substr(0, entry.find(' ')), type = entry.substr(entry.find(' ') + 1);
          if (type == "test_scan_in") cell.scan_in = cell.pin(pin);
          if (type == "test_scan_enable") cell.scan_enable = cell.pin(pin);
        }
        for (int input : cell.next_state.inputs)
          if (input != cell.scan_in && input != cell.scan_enable) cell.data = input;
      } else {
        cell.kind = Kind::logic;
        for (size_t i = 0; i < cell.pins.size(); i++)
          if (cell.output[i]) {
            if (functions[i].empty()) fail("Liberty: logic cell " + cell.name + " output " + cell.pins[i] + " has no function");
            cell.functions[i] = compile(functions[i], cell, inputs);
            cell.has_function[i] = true;
          }
      }
      if (index.count(cell.name)) continue;
      index[cell.name] = int(cells.size());
      cells.push_back(std::move(cell));
    }
  }
}

// VERILOG
struct VerilogInstance {
  std::string type, name;
  std::vector<std::pair<std::string, std::vector<std::string>>> connections;
};

struct VerilogModule {
  std::string name;
  std::vector<std::string> port_order;
  std::map<std::string, std::string> direction;
  std::map<std::string, std::pair<int, int>> ranges;
  std::vector<VerilogInstance> instances;
  std::vector<std::pair<std::string, std::string>> assigns;
  std::vector<std::string> bits(const std::string &name) const {
    auto range = ranges.find(name);
    if (range == ranges.end()) return {name};
    std::vector<std::string> result;
    int from = range->second.first, to = range->second.second, step = from > to ? -1 : 1;
    for (int bit = from;; bit += step) {
      result.push_back(name + "[" + std::to_string(bit) + "]");
      if (bit == to) break;
    }
    return result;
  }
};

class VerilogReader {
 public:
  explicit VerilogReader(const std::string &text) : text_(text) {}
  std::vector<VerilogModule> read() {
    std::vector<VerilogModule> modules;
    while (true) {
      std::string word = next();
      if (word.empty()) break;
      if (word != "module") fail("Verilog: expected module, found " + word);
      modules.push_back(module());
    }
    return modules;
  }

 private:
  const std::string &text_;
  size_t at_ = 0;
  std::string pushed_;
  bool has_pushed_ = false;

  std::string next() {
    if (has_pushed_) {
      has_pushed_ = false;
      return pushed_;
    }
    while (at_ < text_.size()) {
      if (isspace((unsigned char)text_[at_])) {
        at_++;
      } else if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') at_++;
      } else if (text_.compare(at_, 2, "/*") == 0) {
        size_t end = text_.find("*/", at_ + 2);
        at_ = end == std::string::npos ? text_.size() : end + 2;
      } else if (text_[at_] == '(' && text_.compare(at_, 2, "(*") == 0) {
        size_t end = text_.find("*)", at_ + 2);
        at_ = end == std::string::npos ? text_.size() : end + 2;
      } else {
        break;
      }
    }
    if (at_ >= text_.size()) return "";
    char c = text_[at_];
    if (c == '\\') {
      size_t start = ++at_;
      while (at_ < text_.size() && !isspace((unsigned char)text_[at_])) at_++;
      return "\\" + text_.substr(start, at_ - start);
    }
    if (isalnum((unsigned char)c) || c == '_' || c == '$' || c == '\'') {
      size_t start = at_;
      while (at_ < text_.size() && (isalnum((unsigned char)text_[at_]) || text_[at_] == '_' || text_[at_] == '$' || text_[at_] == '\''))
        at_++;
      return text_.substr(start, at_ - start);
    }
    at_++;
    return std::string(1, c);
  }
  void back(const std::string &token) {
    pushed_ = token;
    has_pushed_ = true;
  }
  void expect(const std::string &token) {
    std::string found = next();
    if (found != token) fail("Verilog: expected '" + token + "', found '" + found + "'");
  }
  static std::string name(const std::string &token) { return token.size() && token[0] == '\\' ? token.substr(1) : token; }

  std::pair<int, int> range() {
    int from = std::stoi(next());
    expect(":");
    int to = std::stoi(next());
    expect("]");
    return {from, to};
  }

  std::vector<std::string> expression(const VerilogModule &module) {
    std::string token = next();
    if (token == "{") {
      std::vector<std::string> result;
      while (true) {
        auto part = expression(module);
        result.insert(result.end(), part.begin(), part.end());
        std::string separator = next();
        if (separator == "}") break;
        if (separator != ",") fail("Verilog: bad concatenation near " + separator);
      }
      return result;
    }
    if (token == ")") {
      back(token);
      return {};
    }
    if (token.find('\'') != std::string::npos) {
      size_t quote = token.find('\'');
      int width = std::stoi(token.substr(0, quote));
      char base = tolower(token[quote + 1]);
      std::string digits = token.substr(quote + 2);
      uint64_t value = std::stoull(digits, nullptr, base == 'b' ? 2 : base == 'h' ? 16 : base == 'o' ? 8 : 10);
      std::vector<std::string> result;
      for (int bit = width - 1; bit >= 0; bit--) result.push_back((value >> bit) & 1 ? "$constant1" : "$constant0");
      return result;
    }
    std::string base = name(token);
    std::string after = next();
    if (after == "[") {
      int from = std::stoi(next());
      std::string separator = next();
      if (separator == "]") return {base + "[" + std::to_string(from) + "]"};
      if (separator != ":") fail("Verilog: bad select on " + base);
      int to = std::stoi(next());
      expect("]");
      std::vector<std::string> result;
      int step = from > to ? -1 : 1;
      for (int bit = from;; bit += step) {
        result.push_back(base + "[" + std::to_string(bit) + "]");
        if (bit == to) break;
      }
      return result;
    }
    back(after);
    return module.bits(base);
  }

  VerilogModule module() {
    VerilogModule module;
    module.name = name(next());
    std::string token = next();
    if (token == "(") {
      while (true) {
        token = next();
        if (token == ")") break;
        if (token == ",") continue;
        module.port_order.push_back(name(token));
      }
      expect(";");
    } else if (token != ";") {
      fail("Verilog: bad module header of " + module.name);
    }
    while (true) {
      token = next();
      if (token.empty()) fail("Verilog: missing endmodule in " + module.name);
      if (token == "endmodule") break;
      if (token == "input" || token == "output" || token == "inout" || token == "wire") {
        std::pair<int, int> bus{0, 0};
        bool has_range = false;
        std::string word = next();
        if (word == "wire") word = next();
        if (word == "[") {
          bus = range();
          has_range = true;
          word = next();
        }
        while (true) {
          std::string declared = name(word);
          if (has_range) module.ranges[declared] = bus;
          if (token != "wire") module.direction[declared] = token;
          std::string separator = next();
          if (separator == ";") break;
          if (separator != ",") fail("Verilog: bad declaration near " + separator);
          word = next();
        }
      } else if (token == "assign") {
        auto left = expression(module);
        expect("=");
        auto right = expression(module);
        expect(";");
        if (left.size() != right.size()) fail("Verilog: assign of different widths in " + module.name);
        for (size_t i = 0; i < left.size(); i++) module.assigns.emplace_back(left[i], right[i]);
      } else {
        VerilogInstance instance;
        instance.type = name(token);
        instance.name = name(next());
        expect("(");
        while (true) {
          std::string part = next();
          if (part == ")") break;
          if (part == ",") continue;
          if (part != ".") fail("Verilog: only named connections are read, instance " + instance.name);
          std::string pin = name(next());
          expect("(");
          auto bits = expression(module);
          expect(")");
          instance.connections.emplace_back(pin, bits);
        }
        expect(";");
        module.instances.push_back(std::move(instance));
      }
    }
    return module;
  }
};

// DEF COMPONENTS
static std::map<std::string, std::string> read_components(const std::string &path, std::set<std::string> &unplaced) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::map<std::string, std::string> components;
  std::string line;
  bool inside = false;
  std::string record;
  while (std::getline(file, line)) {
    if (!inside) {
      if (line.compare(0, 11, "COMPONENTS ") == 0) inside = true;
      continue;
    }
    if (line.compare(0, 14, "END COMPONENTS") == 0) break;
    record += line + " ";
    if (line.find(';') == std::string::npos) continue;
    std::istringstream words(record);
    record.clear();
    std::string dash, name, type;
    words >> dash >> name >> type;
    if (dash != "-") fail("DEF: cannot parse component record in " + path);
    std::string unescaped;
    for (char c : name)
      if (c != '\\') unescaped += c;
    std::string word;
    bool placed = false;
    while (words >> word)
      if (word == "PLACED" || word == "FIXED" || word == "COVER") placed = true;
    if (!placed) unplaced.insert(unescaped);
    components[unescaped] = type;
  }
  if (!inside) fail("DEF: no COMPONENTS section in " + path);
  return components;
}

static void check_placement(const VerilogModule &module, const std::string &def_path) {
  std::set<std::string> unplaced;
  auto components = read_components(def_path, unplaced);
  std::set<std::string> cells;
  int problems = 0;
  for (auto &instance : module.instances) {
    cells.insert(instance.name);
    auto found = components.find(instance.name);
    if (found == components.end()) {
      if (problems++ < 10) fprintf(stderr, "DEF %s: netlist cell %s is no component\n", def_path.c_str(), instance.name.c_str());
    } else if (found->second != instance.type) {
      if (problems++ < 10) fprintf(stderr, "DEF %s: cell %s is %s in the netlist, %s in the DEF\n", def_path.c_str(), instance.name.c_str(), instance.type.c_str(), found->second.c_str());
    } else if (unplaced.count(instance.name)) {
      if (problems++ < 10) fprintf(stderr, "DEF %s: cell %s is not placed\n", def_path.c_str(), instance.name.c_str());
    }
  }
  for (auto &component : components)
    if (!cells.count(component.first))
      if (problems++ < 10) fprintf(stderr, "DEF %s: component %s is no netlist cell\n", def_path.c_str(), component.first.c_str());
  if (problems) fail("netlist and DEF differ in " + std::to_string(problems) + " cells (" + def_path + ")");
  fprintf(stderr, "placement: %zu cells of %s are placed DEF components\n", cells.size(), module.name.c_str());
}

// FLATTEN
struct NetNames {
  std::unordered_map<std::string, int> index;
  std::vector<int> parent;
  std::vector<std::string> names;
  int get(const std::string &name) {
    auto found = index.find(name);
    if (found != index.end()) return found->second;
    int id = int(names.size());
    index.emplace(name, id);
    names.push_back(name);
    parent.push_back(id);
    return id;
  }
  int find(int id) {
    while (parent[id] != id) id = parent[id] = parent[parent[id]];
    return id;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  }
};

static std::string unit_of(const std::string &leaf) {
  size_t dot = leaf.find('.');
  if (dot == std::string::npos || dot == 0) return "other";
  return leaf.substr(0, dot);
}

void Design::read(const std::string &top_netlist, const std::string &top_def, const std::string &partition_netlist,
                  const std::string &partition_def) {
  std::string top_text = slurp(top_netlist);
  auto top_modules = VerilogReader(top_text).read();
  if (top_modules.size() != 1) fail("expected one module in " + top_netlist);
  const VerilogModule &top = top_modules[0];
  top_name = top.name;
  std::vector<VerilogModule> partition_modules;
  if (!partition_netlist.empty()) {
    std::string text = slurp(partition_netlist);
    partition_modules = VerilogReader(text).read();
    if (partition_modules.size() != 1) fail("expected one module in " + partition_netlist);
    partition_name = partition_modules[0].name;
  }
  check_placement(top, top_def);
  if (!partition_modules.empty()) check_placement(partition_modules[0], partition_def);

  NetNames names;
  struct Pending {
    std::string path, type;
    int partition;
    std::vector<std::pair<std::string, int>> pins;
  };
  std::vector<Pending> pending;
  std::vector<std::pair<std::string, int>> port_nets;
  for (auto &port : top.port_order) {
    auto direction = top.direction.find(port);
    if (direction == top.direction.end()) fail("top port " + port + " has no direction");
    if (direction->second == "inout") fail("top port " + port + " is inout");
    for (auto &bit : top.bits(port)) {
      Port record;
      record.name = bit;
      record.output = direction->second == "output";
      port_index[bit] = int(ports.size());
      ports.push_back(record);
      port_nets.emplace_back(bit, names.get(bit));
    }
  }
  for (auto &assign : top.assigns) names.join(names.get(assign.first), names.get(assign.second));
  int stripes = 0;
  for (auto &instance : top.instances) {
    if (!partition_modules.empty() && instance.type == partition_name) {
      const VerilogModule &partition = partition_modules[0];
      int stripe = stripes++;
      std::string prefix = instance.name + "/";
      std::unordered_map<std::string, int> boundary;
      for (auto &connection : instance.connections) {
        auto bits = partition.bits(connection.first);
        if (!connection.second.empty() && bits.size() != connection.second.size())
          fail("width mismatch on " + instance.name + "." + connection.first);
        for (size_t i = 0; i < connection.second.size(); i++) boundary[bits[i]] = names.get(connection.second[i]);
      }
      auto local = [&](const std::string &net) {
        auto found = boundary.find(net);
        if (found != boundary.end()) return found->second;
        if (net[0] == '$') return names.get(net);
        return names.get(prefix + net);
      };
      for (auto &assign : partition.assigns) names.join(local(assign.first), local(assign.second));
      for (auto &cell : partition.instances) {
        Pending record{prefix + cell.name, cell.type, stripe, {}};
        for (auto &connection : cell.connections) {
          if (connection.second.size() == 1) {
            record.pins.emplace_back(connection.first, local(connection.second[0]));
          } else {
            for (size_t i = 0; i < connection.second.size(); i++)
              record.pins.emplace_back(connection.first + "#" + std::to_string(i), local(connection.second[i]));
          }
        }
        pending.push_back(std::move(record));
      }
      continue;
    }
    Pending record{instance.name, instance.type, -1, {}};
    for (auto &connection : instance.connections) {
      if (connection.second.size() == 1) {
        record.pins.emplace_back(connection.first, names.get(connection.second[0]));
      } else {
        for (size_t i = 0; i < connection.second.size(); i++)
          record.pins.emplace_back(connection.first + "#" + std::to_string(i), names.get(connection.second[i]));
      }
    }
    pending.push_back(std::move(record));
  }

  // final nets
  std::vector<int> final_id(names.names.size(), -1);
  for (size_t i = 0; i < names.names.size(); i++) {
    int root = names.find(int(i));
    if (final_id[root] < 0) {
      final_id[root] = int(nets.size());
      Net net;
      net.name = names.names[root];
      nets.push_back(net);
    }
    final_id[i] = final_id[root];
  }
  for (size_t p = 0; p < ports.size(); p++) {
    int net = final_id[port_nets[p].second];
    ports[p].net = net;
    if (ports[p].output) {
      nets[net].output_ports.push_back(int(p));
    } else {
      if (nets[net].driver_port >= 0) fail("two input ports on one net: " + ports[p].name);
      nets[net].driver_port = int(p);
    }
  }
  for (auto &record : pending) {
    auto found = library.index.find(record.type);
    if (found == library.index.end()) fail("cell type " + record.type + " of " + record.path + " is in no Liberty");
    const LibCell &lib = library.cells[found->second];
    if (!lib.unsupported.empty()) fail("cell " + record.path + " of type " + lib.name + " is not modelled: " + lib.unsupported);
    if (lib.kind == Kind::physical) {
      physical++;
      physical_by_type[record.type]++;
      continue;
    }
    Cell cell;
    cell.path = record.path;
    cell.lib = found->second;
    cell.partition = record.partition;
    size_t slash = record.path.rfind('/');
    std::string leaf = slash == std::string::npos ? record.path : record.path.substr(slash + 1);
    cell.unit = (record.partition < 0 ? std::string("") : partition_name + "/") + unit_of(leaf);
    if (record.partition < 0 && cell.unit == "other") cell.unit = "top/other";
    cell.nets.assign(lib.pins.size(), -1);
    // bus pins connect MSB first in the order the Liberty lists the bits
    std::map<std::string, int> bus_offset;
    for (auto &pin : record.pins) {
      std::string pin_name = pin.first;
      size_t hash = pin_name.find('#');
      int index;
      if (hash == std::string::npos) {
        index = lib.pin(pin_name);
        if (index < 0) {
          // a one-bit bus
          index = lib.pin(pin_name + "[0]");
        }
      } else {
        std::string bus = pin_name.substr(0, hash);
        int position = std::stoi(pin_name.substr(hash + 1));
        index = -1;
        int seen = 0;
        for (size_t i = 0; i < lib.pins.size(); i++)
          if (lib.pins[i].compare(0, bus.size() + 1, bus + "[") == 0) {
            if (seen == position) {
              index = int(i);
              break;
            }
            seen++;
          }
      }
      if (index < 0) fail("cell " + record.path + " (" + record.type + ") has no pin " + pin_name);
      int net = final_id[pin.second];
      if (nets[net].name[0] == '$') fail("constant connection on " + record.path + " not supported");
      cell.nets[index] = net;
    }
    int id = int(cells.size());
    for (size_t i = 0; i < lib.pins.size(); i++) {
      int net = cell.nets[i];
      if (net < 0) continue;
      if (lib.output[i]) {
        if (nets[net].driver_cell >= 0 || nets[net].driver_port >= 0) fail("net " + nets[net].name + " has two drivers");
        nets[net].driver_cell = id;
        nets[net].driver_pin = int(i);
      } else {
        nets[net].sinks.emplace_back(id, int(i));
      }
    }
    cells.push_back(std::move(cell));
  }
  if (!partition_modules.empty() && stripes == 0) fail("top instantiates no " + partition_name);
  fprintf(stderr, "netlist: %zu logic cells, %d physical-only cells, %zu nets, %zu port bits, %d partition instances\n",
          cells.size(), physical, nets.size(), ports.size(), stripes);
}

}  // namespace atpg
