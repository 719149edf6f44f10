[
  "+test=workload",
  "+test=spatial",
  "+test=directed",
  "+test=full_shell",
  "+test=errors",
  "+test=errors_clear",
  "+test=limits",
  "+test=credits +then=pair_waited",
  "+test=reset_compute",
  "+test=reset_fabric +then=reset_both",
  "+test=ahb",
  "+test=two_steps"
]
