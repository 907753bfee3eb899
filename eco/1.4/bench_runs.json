[
  "+test=kept"
]
