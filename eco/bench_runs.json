[
  "+test=rejects"
]
