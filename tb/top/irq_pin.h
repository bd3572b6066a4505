// ============================================================================
// irq_pin.h
// irq_n with its board pull-up, and the host service
// ============================================================================

#pragma once

#include <cstdint>

namespace tb {

constexpr uint16_t kRegisterIrqStatus = 0x010;
constexpr uint16_t kRegisterIrqMask   = 0x014;

// The pin is open drain, so the pull-up sets its level while the output
// enable is low.
inline int irq_level(int out, int enable) { return (enable & 1) && !(out & 1) ? 0 : 1; }

// The host serves a low irq_n at most once per interval, by reading
// IRQ_STATUS and clearing the bits it read. Every third service changes
// IRQ_MASK to the other of two masks, and the mask is written again 40 µs
// after each clk_sys reset, which clears it.
class IrqService {
 public:
  static constexpr int64_t kStepPs       = 2000000;
  static constexpr int64_t kIntervalPs   = 20000000;
  static constexpr int64_t kFirstMaskPs  = 20000000;
  static constexpr int64_t kMaskDelayPs  = 40000000;
  static constexpr int64_t kQuietPs      = 20000000;
  static constexpr uint32_t kMaskAll     = 0xFFF;
  static constexpr uint32_t kMaskPartial = 0xEF7;

  // pin level
  void sample(int64_t now_ps, int level) {
    if (level == level_) return;
    if (level == 0) ++assertions;
    else ++releases;
    level_ = level;
    (void)now_ps;
  }
  int level() const { return level_; }

  // mask writes
  void sys_reset(int64_t now_ps) { mask_at_ = now_ps + kMaskDelayPs; }
  bool mask_due(int64_t now_ps) const { return mask_at_ >= 0 && now_ps >= mask_at_; }
  uint32_t take_mask() {
    mask_at_ = -1;
    return mask_;
  }

  // service
  bool service_due(int64_t now_ps) const { return level_ == 0 && now_ps - last_service_ps_ >= kIntervalPs; }
  bool served(int64_t now_ps) {
    last_service_ps_ = now_ps;
    if (++services % 3 != 0) return false;
    mask_ = mask_ == kMaskAll ? kMaskPartial : kMaskAll;
    return true;
  }
  uint32_t mask() const { return mask_; }

  int assertions = 0;
  int releases = 0;
  int services = 0;

 private:
  int level_ = 1;
  int64_t mask_at_ = kFirstMaskPs;
  int64_t last_service_ps_ = -kIntervalPs;
  uint32_t mask_ = kMaskAll;
};

}  // namespace tb
